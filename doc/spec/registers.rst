Register map
============

The host reaches every register through one request port in the eth_tx
domain. The Ethernet bridge drives it, and you can also drive it directly in
simulation. Each register is 32 bits wide and has a 16-bit word address. Bits
15 to 12 of the address select the block, and with it the clock domain in
which the register lives:

=====  ================  =========  ============================================
Block  Addresses         Domain     Contents
=====  ================  =========  ============================================
0      0x0000            eth_tx     identification
1      0x1000 to 0x1FFF  dsp        timing and channel settings, timing and ADC
                                    status
2      0x2000 to 0x2FFF  guard      protection status and controls, domain reset
                                    requests
=====  ================  =========  ============================================

Every other block answers bad-address at once.

Request port
------------

The port carries one access at a time. A request is taken on a clock on
which ``request_valid`` and ``request_ready`` are both high, and its answer
comes back as a one-clock pulse on ``response_valid``. There is no
back-pressure on the response.

The port registers a taken request in a one-entry slice and issues the
access from there on a later clock, so the dispatch and both handshakes
read only flops of the register file. ``request_ready`` is itself a flop and
never depends on ``request_valid`` in the same clock. It falls on the clock
after a request is taken and rises again with ``response_valid``, so the
bridge never has more than one access outstanding. The slice issues the
access once the handshakes of both the dsp and the guard block are idle and
aligned. For a few clocks after the dsp or guard domain leaves reset they
are not, and the request waits in the slice.

``request_ready`` is low during an eth_tx reset and in the first clock after
that reset ends. A request offered in that first clock is taken on the
second. An eth_tx reset empties the slice, so a request that was taken but
not yet issued is dropped without an answer and never runs.

=====================  =========  =====  ==============================================
Port                   Direction  Width  Meaning
=====================  =========  =====  ==============================================
``request_valid``      in         1      an access is offered
``request_ready``      out        1      the access is taken on this clock, from a flop
``request_write``      in         1      high for a write
``request_address``    in         16     word address
``request_data``       in         32     write data
``response_valid``     out        1      one-clock pulse with the answer
``response_status``    out        3      outcome, see below
``response_data``      out        32     read data, zero for writes and errors
=====================  =========  =====  ==============================================

======  =====================  ==================================================
Status  Name                   Meaning
======  =====================  ==================================================
0       ok                     the access was executed
1       error-in-reset         the domain was in reset when the access was
                               offered or while it was in flight, and the
                               access was not run, or it was run and then
                               cleared by that reset
2       error-not-executed     the acknowledge came back without the executed
                               bit, so the receiving domain was reset before
                               it ran the access
3       error-bad-address      no register at that address, or a write to a
                               read-only register, and nothing changed
4       error-refused          a trip clear that was stale or that met a
                               present fault, a TAG_OFFSET write above 390,
                               a write that the harmonic write rules refuse,
                               or a snapshot command that the store's state
                               refuses, and nothing changed
======  =====================  ==================================================

Latencies count eth_tx clocks from the clock edge that takes the request to
the first edge with ``response_valid`` high. An access to block 0, or to a
block that does not exist, is answered two clocks after it is taken. An
access to block 1 or 2 crosses into the dsp or guard domain through the
toggle handshake of the clock plan. In simulation at the nominal clock rates,
with a request taken on each of the 25 eth_tx clocks of the 200 ns period
that eth_tx and dsp share, the dsp block answered 14 to 15 clocks after the
request was taken. The guard clock shares no such short period with eth_tx,
and the guard block answered the same requests in 14 to 15 clocks. An access
that waited in the slice right after a reset was answered within 17 clocks
for either block. Each figure is one clock more than before the handshake's
sender took three synchronizer flops and a registered ``ready`` (see the
clock plan). An access to a domain that is
in reset is answered error-in-reset three clocks after it is taken, and no
access waits for a domain to leave reset.

Identification, block 0
-----------------------

=======  ==================  ======  ===========  ===========================================
Address  Name                Access  Reset        Contents
=======  ==================  ======  ===========  ===========================================
0x0000   IDENT               R       0x4F544642   the characters "OTFB"
0x0001   RELEASE             R       build        [15:8] major, [7:0] minor release number
0x0002   INTERFACE_REVISION  R       build        [15:0] revision of this interface
0x0003   BUILD_ID            R       build        [31:0] identifier of the build's sources
0x0004   BUILD_FLAGS         R       build        [0] the sources differed from the commit,
                                                  [1] built without an identifier
=======  ==================  ======  ===========  ===========================================

All five registers are read from one ROM in the register file, addressed by
the request's address as the request slice takes it, and its word is held in
the slice beside the address. Every read of block 0 is answered two clocks
after it is taken, as IDENT always was.
Addresses 0x0005 to 0x0FFF and every write to block 0 answer bad-address.

RELEASE and INTERFACE_REVISION are constants of ``rtl/identification_pkg.sv``.
This is release 2.3, and its interface revision is 4. The revision counts the
interfaces released so far (1 for release 1.0 and 2 for release 2.0, neither
of which had the register, 3 for release 2.1 and 4 for release 2.2), and it
must be raised with every change that a host can see. Release 2.3 changes no
register and no stated outcome, because its link receiver and tag detector
now do what the link and timing engine sections already required, so it keeps
revision 4.

BUILD_ID is the first 32 bits of the git object name of a tree with the
three entries ``constraints``, ``flow`` and ``rtl``, each the tree of that
folder as it was built. When the build's sources equal the commit's, this is
the tree that ``git mktree`` makes of ``HEAD:constraints``, ``HEAD:flow`` and
``HEAD:rtl``, so a commit that changes only documents, tests or run records
keeps the identifier and gives the same bitstream. The build takes nothing
else from its surroundings (no date, host name or user). To find the
identifier of a commit C, run

::

    printf '040000 tree %s\tconstraints\n040000 tree %s\tflow\n040000 tree %s\trtl\n' \
        $(git rev-parse C:constraints C:flow C:rtl) | git mktree | cut -c1-8

===  ===================================================================
Bit  BUILD_FLAGS set when
===  ===================================================================
0    a built folder differed from HEAD's, through a change not yet
     committed or a file that git neither tracks nor ignores, so BUILD_ID
     names a tree that no commit holds
1    the build was made without an identifier, and BUILD_ID reads zero
===  ===================================================================

``scripts/build_id.py`` computes both values. It adds the three folders to a
temporary index, writes each one's tree with ``git write-tree --prefix``,
joins them with ``git mktree`` and compares each with HEAD's. ``make synth``
runs it every time and passes the values to ``read_slang`` as ``-G``
options through ``build/synth/build_id.tcl``, which is an input of the
synthesis stage, so a new identifier synthesizes again. After a commit that
changed only ``flow/pnr.sh``, which synthesis does not read, ``make synth``
ran again with the new identifier (2e66f9ab against 4159df34). The script stops
with an error when git or the repository is missing, and there is no
fallback. Run from a copy of the tree outside any repository it stopped with
``not in a git repository``, and with git off the ``PATH`` with ``git not
found``, both with exit status 1. ``otfb_top`` defaults to BUILD_ID zero with bit 1 of BUILD_FLAGS
set, which lint and the unit tests use. The top-level testbench and the
netlist smoke test take the script's values.

The ROM (``rtl/identification.sv``) is 32 LUT4 cells, one per data bit,
instantiated directly. Each takes the four low address bits from the
request slice's flops, and its INIT value is computed from the parameters.
The words from 5 to 15 are filled so that every LUT depends on all four
inputs whatever the identifier, and each cell carries ``keep``, because
synth_ecp5's ``opt_lut_ins`` ties an input that the INIT value ignores to a
constant. A constant read multiplexer would instead be folded by Yosys into
logic whose size follows the value, and would move placement in the
eth_tx domain, which has the smallest margin of the image. With the fixed
ROM, two builds that differ in the identifier differ in the 32 INIT values
alone, and ``make repeat`` checks that they place and route identically
(floorplan section).

Timing and channels, block 1 (dsp domain)
-----------------------------------------

Every setting in this block is cleared to zero by a dsp reset. A dsp reset
always raises a trip (the guard sees the dsp heartbeat stop), so you must
write the settings again before you clear that trip. Zero gains give zero
drive, so the cleared state is safe.

=======================  ================  ======  =====  ====================================
Address                  Name              Access  Reset  Contents
=======================  ================  ======  =====  ====================================
0x1000                   HARMONIC          RW      0      [6:0] harmonic number h in force
0x1001                   EXTERNAL_DELAY    RW      0      [15:0] T_ext, Q8.8 dsp clocks
0x1002                   TAG_OFFSET        RW      0      [15:0] dsp clocks from the tag to
                                                          grid sample 0, at most 390
0x1003                   HARMONIC_NEXT     RW      0      [6:0] armed harmonic number, 30 to
                                                          77
0x1004                   HARMONIC_CONTROL  W       --     [0] cancel the armed switch
0x1005                   HARMONIC_STATUS   R       0      [0] armed, [1] committed, [2] done,
                                                          [3] refused, [4] harmonic fault,
                                                          [5] grid settled, [31:16] turn
                                                          count of the last switch
0x1006                   TURN_COUNT        R       0      [15:0] turns since the dsp reset
0x1007                   SNAPSHOT_CONTROL  W       --     [1:0] command: 1 arm, 2 trigger,
                                                          3 resume; [12:8] turns D, 0 to 16
0x1008                   SNAPSHOT_STATE    R       0      [2:0] 0 running, 1 armed,
                                                          2 stopping, 3 frozen, 4 releasing
0x1010                   WORDS_ACCEPTED    R       0      [15:0] accepted link words
0x1011                   CRC_ERRORS        R       0      [15:0] link words with a bad CRC or
                                                          length
0x1012                   SEQUENCE_ERRORS   R       0      [15:0] repeated or old sequence
                                                          counts
0x1013                   SEQUENCE_GAPS     R       0      [15:0] gaps in the sequence count
0x1014                   RANGE_ERRORS      R       0      [15:0] frequencies out of range
0x1015                   FREQUENCY         R       0      [31:0] last accepted f_rev,
                                                          2^-12 Hz
0x1016                   TAG_STATUS        R       1      [0] tag fault (not locked, missed
                                                          or outside the window)
0x1017                   LINK_DROPPED      R       0      [15:0] link words with a good CRC
                                                          that never entered the link
                                                          crossing
0x1018                   ADC_STATUS        R       --     ADC capture status, see the ADC
                                                          section
0x1020 to 0x1024         response          RW      0      excitation frequency, amplitude and
                                                          control, detection setup and settle
                                                          count, see the loop response section
0x1025                   RESPONSE_CONTROL  W       --     [0] start, [1] abort
0x1026                   RESPONSE_STATUS   R       0      [1:0] state, [2] tripped, [3] harmonic
                                                          changed, [4] tone on, [5] refused
0x1028 to 0x102D,        response result   R       0      counts, h and FREQUENCY at the first
0x1030 to 0x1037                                          and last sample, the two 64-bit sums
0x1100 + 16·c            DIRECT_GAIN       RW      0      [17:0] channel c direct gain,
                                                          signed Q2.16
0x1101 + 16·c            COMB_FEEDBACK     RW      0      [17:0] channel c comb feedback a,
                                                          signed Q1.17
0x1102 + 16·c            COMB_GAIN         RW      0      [17:0] channel c comb gain b,
                                                          signed Q2.16
0x1103 + 16·c            LOOP_PHASE        RW      0      [31:0] channel c loop phase in
                                                          force, added to the remodulating
                                                          phase
0x1104 + 16·c            LOOP_PHASE_NEXT   RW      0      [31:0] channel c loop phase for the
                                                          armed harmonic
=======================  ================  ======  =====  ====================================

The response registers are listed with their fields, and their refusals
with the cases where a write meets a running measurement or a trip, in the
loop response section. Their reads are selected from the low five address
bits in a register of their own, beside the block's other read data.

A write to TAG_OFFSET with a value above 390 in bits 15 to 0 is refused
by the register file before it crosses into the dsp domain. It answers
error-refused two clocks after it is taken, also while the dsp domain is in
reset. The offset keeps its value, so the tag lock is not re-armed. The limit
of 390 clocks is derived in the timing engine section (Tag path).

LINK_DROPPED counts every word that passed the link receiver's length and
CRC check but was not written into the link crossing, because the write side
of the crossing was held by a dsp reset or its FIFO was full. It saturates
at 0xFFFF and is cleared by a link reset, like the other link counters.
Words that were already in the FIFO when a reset emptied it are not counted.

The channel number c runs from 0 to 7. A write takes the low bits of the
write data that the field needs and ignores the rest. A read returns an
unsigned field in its low bits with zeros above, and a signed 18-bit field
sign-extended to 32 bits. Settings take effect on the dsp clock after the
write is executed. The counters and the frequency are owned by the link
receiver and the timing engine (see the link and timing sections), which
also define when they change.

Harmonic registers
~~~~~~~~~~~~~~~~~~

You change the harmonic while the loops run by arming the switch:
HARMONIC_NEXT and LOOP_PHASE_NEXT hold the harmonic number and the loop
phases for it, and the machine's timing system marks the switch turn in the
revolution link. The harmonic change section gives when the timing engine
commits and switches, and what the status bits and the turn counts mean.
HARMONIC reads the harmonic number that the timing engine holds.

Each channel has two loop phase registers, one per bank, and the timing
engine's bank bit says which of them is in force. LOOP_PHASE reaches the
bank in force and LOOP_PHASE_NEXT the other. A switch flips the bank, so
afterwards LOOP_PHASE reads the value that you armed. A switch is armed
from an accepted HARMONIC_NEXT write until the switch or a cancel, and that
includes the time in which it is committed. The grid has settled once the
timing engine has fired a grid sample 0 with the labels of the latest tag
lock. A dsp reset and a change of TAG_OFFSET unlock the grid, and it settles
again after the next lock (timing engine section, Tag lock).
HARMONIC_STATUS bit 5 shows it.

=================  ==========================================================
Write              Accepted when
=================  ==========================================================
HARMONIC           the drives are tripped and no switch is armed. The value
                   takes effect with the next link word
HARMONIC_NEXT      no switch is armed, the grid has settled and bits 6 to 0
                   hold 30 to 77. The write arms the switch and clears done
HARMONIC_CONTROL   always, except with bit 0 set while the switch is
                   committed. Bit 0 set cancels an armed switch that is not
                   committed. Otherwise nothing changes
LOOP_PHASE,        no switch is armed
LOOP_PHASE_NEXT
EXTERNAL_DELAY,    no switch is armed. A TAG_OFFSET write above 390 is
TAG_OFFSET         refused before it reaches the dsp domain (see above)
=================  ==========================================================

A refused write changes nothing, answers error-refused and sets the refused
bit of HARMONIC_STATUS. The next accepted write to HARMONIC, HARMONIC_NEXT,
HARMONIC_CONTROL, LOOP_PHASE or LOOP_PHASE_NEXT clears the bit. Accepted
writes to EXTERNAL_DELAY and TAG_OFFSET, and writes to every other register,
leave it. A TAG_OFFSET write above 390 never reaches the dsp domain and
leaves it as well. A read of HARMONIC_CONTROL answers error-bad-address.

The register file decides each of these writes on the dsp clock on which
the access runs, from the timing engine's harmonic state and the trip level
of that clock. It executes a write to HARMONIC, HARMONIC_NEXT or
HARMONIC_CONTROL on the next clock, and a write to the other registers of
the table on the deciding clock itself, so each setting takes effect on the
clock after that. The drives count as tripped while the guard's trip,
passed through two dsp flops that a dsp reset sets, is high. The DAC
interface synchronizes the same trip with flops of its own, so the two can
see a change of the trip one dsp clock apart.

=====================  =========  ======================================================
Port                   Direction  Meaning
=====================  =========  ======================================================
``harmonic_request``   out        ``hold`` on the clock on which a harmonic register
                                  write runs and on the next, so that the timing
                                  engine takes no link word, and the one-clock strobes
                                  ``write_harmonic``, ``write_next`` and ``cancel``
                                  with ``value`` (bits 6 to 0 of the written data) for
                                  an accepted write that changes the harmonic state,
                                  on the clock after the access
``harmonic_status``    in         harmonic state of the timing engine
``drives_tripped``     in         trip level in the dsp domain
``snapshot_request``   out        the one-clock strobes ``arm``, ``trigger`` and
                                  ``resume`` of an accepted SNAPSHOT_CONTROL command,
                                  on the clock after the access, with ``turns`` (bits
                                  12 to 8 of the written data)
``snapshot_state``     in         state of the snapshot store
=====================  =========  ======================================================

A dsp reset clears the refused bit, both loop phase banks and the requests,
and the timing engine clears its harmonic state with it, so an armed switch
never happens.

Snapshot commands
~~~~~~~~~~~~~~~~~

SNAPSHOT_CONTROL passes commands to the snapshot store (snapshot section),
and SNAPSHOT_STATE reads the store's state in bits 2 to 0. The register file
decides a command on the dsp clock on which the access runs, from the state
of that clock, and passes an accepted one to the store on the next clock.

================  ===========  ============================================
Bits 1 to 0       Command      Accepted when
================  ===========  ============================================
1                 arm          RUNNING, and D (bits 12 to 8) is 0 to 16
2                 trigger      RUNNING or ARMED, and D is 0 to 16
3                 resume       FROZEN, and D is 0 to 16
0                 none         never
================  ===========  ============================================

A refused command answers error-refused and changes nothing. It leaves the
refused bit of HARMONIC_STATUS, which reports the harmonic write rules only.
The other bits of the written data are ignored, and a read of
SNAPSHOT_CONTROL answers error-bad-address.

Protection, block 2 (guard domain)
----------------------------------

The guard domain is reset only at power-on, so these registers keep their
contents through every other reset.

=======  =============  ======  ===========  =========================================
Address  Name           Access  Reset        Contents
=======  =============  ======  ===========  =========================================
0x2000   GUARD_STATUS   R       0xEB         [0] trip, [1] RF-off, [2] processing
                                             clock from the PLL, [3] dsp reset held
                                             by the guard, [4] reference and PLL
                                             stable for 100 µs, [5] ADC clock lost,
                                             [6] link clock lost, [7] eth_rx clock
                                             lost
0x2001   FAULT_PRESENT  R       --           [8:0] faults present now, one bit per
                                             source as in the protection section
0x2002   FAULT_LATCHED  R       0            [8:0] faults seen since the last
                                             accepted clear
0x2003   TRIP_COUNT     R       0            [15:0] fault onsets since power-on,
                                             modulo 2^16
0x2004   TRIP_CLEAR     W       --           [15:0] the trip count that this clear
                                             clears; reads return zero
0x2005   HOST_TRIP      RW      0            [0] host trip, a fault while set
0x2006   RESET_CONTROL  RW      0            [0] hold the dsp domain in reset,
                                             [1] hold the adc domain in reset,
                                             [2] hold the link domain in reset
=======  =============  ======  ===========  =========================================

GUARD_STATUS reads 0xEB at power-on, while the guard holds the dsp domain on
the internal oscillator and has seen none of the monitored clocks. Bits 5 to
7 clear as each clock is seen. FAULT_PRESENT reads the state of the moment,
and after power-on it shows every source that has not yet been seen healthy.
TRIP_COUNT steps once on every guard clock on which at least one fault
source rises. Sources already present at power-on are not counted, so the
count starts at zero with the trip set.

A write to TRIP_CLEAR is accepted only when bits 15:0 of the data equal
TRIP_COUNT (bits 31:16 are ignored) and no fault is present on that guard
clock. An accepted clear releases the
trip and RF-off and clears FAULT_LATCHED, and the access answers ok.
Otherwise nothing changes and the access answers error-refused. Because
every fault onset steps TRIP_COUNT, a clear that you built from an older
reading of TRIP_COUNT does nothing once a new fault has appeared, and
repeating an accepted clear is harmless. No register clears on read.

The bits of RESET_CONTROL hold their domain in reset for as long as they are
set. Write 1 and then 0 to reset a domain once. The eth_tx and guard domains
cannot be reset from the host.

Requests that meet
------------------

The request port runs one access at a time, so two host accesses never meet
on a register. A host access can still meet the hardware on the same clock:

* A trip clear on the guard clock on which a new fault appears is refused,
  because the fault is present on that clock. The new onset steps TRIP_COUNT
  on the same clock, so the next clear must name the new count.
* A read of TRIP_COUNT, FAULT_LATCHED, FAULT_PRESENT, a link counter or the
  frequency on the clock on which the hardware updates it returns the value
  from before the update.
* A write to a dsp setting that meets a dsp reset either is not run (the
  answer is error-in-reset or error-not-executed) or is run and then cleared
  by the reset. In the second case the answer can be ok or error-in-reset,
  depending on which edge the eth_tx side sees first. Either way the setting
  reads zero afterwards, and the trip that the reset raises tells you to
  write the settings again.
* A harmonic register write is decided on the dsp clock on which it runs
  and executed on the next, and the timing engine takes no link word on
  either clock. A HARMONIC_NEXT write executed before the clock on which the
  first flagged word is read arms the switch in time. Otherwise the word
  finds nothing armed, the harmonic fault rises, and the arm stays until you
  cancel it. A cancel decided before the commit is accepted, and the flagged
  word then raises the harmonic fault. After the commit the cancel is
  refused and the switch runs.
* A HARMONIC write on the dsp clock on which the trip clears is decided by
  the trip level of that clock, so a write that still sees the trip is
  accepted.
* A LOOP_PHASE or LOOP_PHASE_NEXT write while a switch is armed is refused,
  so the bank that flips holds the loop phases that you armed.
* An EXTERNAL_DELAY or TAG_OFFSET write while a switch is armed is refused,
  so T_x and the labels of the grid stay as they were at the arm.
* A HARMONIC_NEXT write on the clock on which the grid settles is decided by
  the settled bit of that clock, so a write that still sees it low is
  refused.
* A dsp reset with a switch armed or committed clears the switch, which
  does not happen, and the reset trips.
* A TAG_OFFSET write above 390 is refused in the eth_tx domain and never
  meets the timing engine. An accepted TAG_OFFSET write that changes the
  offset re-arms the tag lock on the dsp clock after it is executed, whatever
  the tag is doing on that clock, as the timing section describes, and the
  grid is not settled again until the next lock has labelled it; a write of
  the offset in force re-arms nothing.
* A snapshot command is decided by the store's state on the clock on which
  the access runs, so a command that meets a change of state is decided by
  the state from before the change. The store takes the command two dsp
  clocks after the access (snapshot section); a trigger decided while armed
  that reaches the store after the switch has stopped it changes nothing.
* LINK_DROPPED counts words in the link domain, so a word dropped on the
  dsp clock of a read appears in the next read at the latest, within the
  crossing delay of the link counters (48 ns).
* A read of the post-mortem store while it is writing answers an error, and
  a read while it is frozen returns the frozen words, whatever the dsp
  domain does meanwhile. The order of a freeze and a read on the same clock
  follows the store's read window (see the post-mortem section).
* HOST_TRIP and RESET_CONTROL are written by the host alone.

Widths of the status field and the codes above are shared by
``register_file`` and ``host_crossing``. Both files define them as local
parameters, and they must be kept equal.

What was run
------------

``tb/unit/host_crossing/run`` drives one crossing with a receiver bank that
records every access it runs. It builds the crossing twice, as the guard
block uses it and as the dsp block does (``ACCESS_DELAY`` 0 and 1), and for
the second the bank answers from flops that it loads on every clock, like
the register file. Each build runs three clock pairs: the sender at
125 MHz against a receiver at 80 MHz and at 62 MHz, and a 20 MHz sender
against an 80 MHz receiver, slow enough to miss a short receiver reset so
that only the executed bit reports it. Each run covers plain traffic, access
to a receiver held in reset, an access in the first sender cycle after each
receiver reset ends and after each sender reset ends, a sender reset and a
receiver reset with a request in flight, and 1,500 accesses under random
resets of both sides. After the traffic drains it requires that no access
ran twice, that every access answered ok ran exactly once with its own data,
that every read returned what the bank returned, and that an access refused
in reset never ran. On every receiver clock it also requires that the
acknowledge toggles only on the edge that loads the response bundle with the
bank's answer, and that each access runs exactly 1 + ``ACCESS_DELAY``
receiver clocks after its copy. On every sender clock outside the sender
reset it requires the registered ``ready`` to equal
``!pending && (aligned || rx_in_reset)``. Six planted faults are each
caught: no acknowledge load out of reset, a request toggle cleared by the
sender reset, the executed bit ignored and ``ready`` registered from the
current state instead of the next, at both delays, and with a delay of 1 an
acknowledge toggled on the clock after the copy and an access run on that
clock. The early acknowledge is caught only by the per-clock check, because
at these clock rates the sender takes the response long after it is loaded.

``tb/unit/register_file/run`` checks every address of the map for its
access, field width, sign extension and reset value, the errors for holes,
unknown blocks and writes to read-only registers, the settings at the
timing engine and channel ports, the trip clear with a stale count, with a
present fault and with the current count, the answers while the dsp domain
is in reset and after it, and that an eth_tx reset keeps every setting. For
the request slice it runs 16 back-to-back requests with ``request_valid``
held high and requires each to be taken once and answered in order, resets
eth_tx while the slice holds a dsp write and a guard write and requires that
neither runs, and offers an access in the first clock after each eth_tx,
dsp and guard reset ends. After an eth_tx reset the access must be taken on
the second clock, and after a dsp or guard reset it must succeed within
four tries. The test also measures the latencies above, requires exactly two
clocks for block 0 and three for error-in-reset, 13 to 14 for the dsp block
and 13 to 15 for the guard block over the 25 phases, and 13 to 15 and 13 to
16 over the whole run. It requires that neither handshake sees a start
during an eth_tx reset. Seven planted faults are each caught (two settings
fields swapped, a read-only register made writable, a lost refusal, a slice
not cleared by the eth_tx reset, a slice that takes a request while it is
not ready, a dsp crossing that takes the registered answer one clock early,
and one that waits a clock more than it needs).

The test builds the register file with BUILD_ID 0xC3A50F69 and BUILD_FLAGS
1, reads all five block 0 registers against 0x4F544642, 0x0203, 4 and those
values, and requires bad-address for a write to BUILD_ID and for reads of
0x0005, 0x0008 and 0x0010, the last two of which the ROM's four address bits
alone would answer. Two planted faults are caught: address bits 0 and 1
swapped at the ROM (``rom_address_swapped``, RELEASE and INTERFACE_REVISION
read each other's value) and a block 0 range one address too long
(``identification_range``).

For the TAG_OFFSET limit the test writes 390 and reads it back at the port
and through the register, then writes 391, 0xFFFF and 0x7FFF8000. Each of
these must answer error-refused exactly two clocks after it is taken, no
access may reach the dsp domain, the offset at the timing engine port must
not change, and 390 must read back afterwards. A write of 0xFFFF0000 must be
accepted as 0, and a write above 390 while the dsp domain is in reset must
answer error-refused. Two more planted faults are caught: a limit of 391,
and a refused write that is still started in the dsp domain.

For the harmonic registers the test drives ``harmonic_status`` from a small
stand-in of the timing engine that arms, cancels and takes the harmonic from
the requests, and whose commit, switch, fault, settled bit and turn count
the bench sets. The settled bit is set before the write rules are checked.
The test checks the reset value of every harmonic register and of both loop
phase banks, the rows of the write rules for HARMONIC, HARMONIC_NEXT (range
and armed), HARMONIC_CONTROL, LOOP_PHASE and LOOP_PHASE_NEXT with their
refusals, the refused bit being set by a refused write, kept over a write to
EXTERNAL_DELAY and cleared by the next accepted harmonic register write,
every status bit and the switch turn, the loop phases of both banks at the
channel ports, and the swap of LOOP_PHASE and LOOP_PHASE_NEXT after a
switch. To show that only the trip level of the clock on which the access
runs decides, it makes the trip follow that clock, once high on it alone and
once low on it alone. On every dsp clock it requires
``harmonic_request.hold`` to be high exactly on the clock of each harmonic
register access and on the next, and the strobes to come only on that next
clock. Seven more planted faults are each caught: HARMONIC accepted with
live drives, a HARMONIC_NEXT limit of 78, a cancel of a committed switch
accepted, a loop phase write while armed answered ok, LOOP_PHASE_NEXT read
from bank 1 whatever the bank, a hold on the executing clock only, and a
refused bit that an accepted write does not clear.

For the switch rules the stand-in clears and sets the settled bit. The test
requires bit 5 of HARMONIC_STATUS to follow it, HARMONIC_NEXT to be refused
with the refused bit and no request while the grid has not settled and
accepted once it has, and the settled bit of the access clock alone to
decide, once high on it alone and once low on it alone. It writes
EXTERNAL_DELAY and TAG_OFFSET (390 or less, and above) while a switch is
armed and while it is committed, and requires error-refused, the refused
bit and no change at the timing engine port or in the readback. After the
switch and after a cancel both writes must be accepted and reach the port,
and they must leave the refused bit set.

For the snapshot commands the test drives ``snapshot_state`` and writes
SNAPSHOT_CONTROL with each command 0 to 3 and D of 0, 16, 17 and 31 in each
of the five states, with every other bit of the data set. Each write must
answer ok exactly when the table above accepts it, and an accepted one must
give one strobe of its command with its D on the clock after the access and
nothing else. SNAPSHOT_STATE must read each state, a read of
SNAPSHOT_CONTROL and a write of SNAPSHOT_STATE must answer bad-address, and
refused commands must leave the refused bit of HARMONIC_STATUS. To show that
only the state of the access clock decides, the test shows FROZEN on that
clock alone (a resume accepted, an arm refused) and RUNNING on it alone (the
reverse).

The run of commit e1a30f8 ended with ``register_file: 745 passed, 0 failed``
(517 before the harmonic registers), that of commit 53b0a18, with the
identification registers, with 762 passed, and that of commit 7ac83a8, with
the switch rules and the snapshot commands but not yet the identification,
with 1,071 passed. At commit cdabb6b, after the merge of both, the run ends
with ``register_file: 1086 passed, 0 failed``. Ten more planted faults are
each caught: HARMONIC_NEXT accepted before the grid has settled, a setting
write while armed answered ok and one refused but still taken, the settled
bit read in bit 6, an arm accepted while the store is armed, a D of 17
accepted, a resume that ignores D, a command decided from the state of the
clock before, a refused command that sets the refused bit, and
SNAPSHOT_STATE misread. Planted faults 10 and 12 of
``tests/cases/faults/table.tsv`` (the refused bit written on every clock but
the harmonic writes, and a trigger accepted in every state but RUNNING) are
part of ``make faults`` and are caught as well.

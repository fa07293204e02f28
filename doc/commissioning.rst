Commissioning guide
===================

This guide takes you from a board's first power-up to a running loop that
follows the machine's harmonic changes. Every register named here is in the
interface document, and you reach them with requests over UDP as its host
protocol section describes. Send a resync first, and again whenever a reply
tells you that the bridge has drawn a new session.

Identify the image
------------------

Read block 0 before anything else.

==================  ========  ==================================================
Register            Address   What to check
==================  ========  ==================================================
IDENT               0x0000    reads 0x4F544642 ("OTFB")
RELEASE             0x0001    the release you expect, major in [15:8]
INTERFACE_REVISION  0x0002    the revision your host software was written for
BUILD_ID            0x0003    the identifier of the sources, see below
BUILD_FLAGS         0x0004    0 for an image built from a clean commit
==================  ========  ==================================================

BUILD_ID is the first 32 bits of the git tree made of the ``constraints``,
``flow`` and ``rtl`` folders of the commit that was built. You can compute it
from a checkout with::

  printf '040000 tree %s\tconstraints\n040000 tree %s\tflow\n040000 tree %s\trtl\n' \
    $(git rev-parse HEAD:constraints HEAD:flow HEAD:rtl) | git mktree | cut -c1-8

A commit that changes only documents, tests or run records gives the same
value. Bit 0 of BUILD_FLAGS set means that the image was built from sources
that differed from their commit, so the identifier does not name a commit.
Bit 1 set means that the image was built without an identifier.

First power-up
--------------

The board comes up tripped, with RF-off asserted and every drive at
mid-scale. GUARD_STATUS reads 0xEB until the guard has seen the monitored
clocks, and FAULT_PRESENT shows every source that has not yet been seen
healthy. Write the settings while the board is tripped, in this order.

1. HARMONIC with the harmonic number that the machine runs at injection.
   The write is accepted only while the drives are tripped.
2. EXTERNAL_DELAY with T_ext of your cavities, in Q8.8 dsp clocks.
3. TAG_OFFSET from the probe delay of your board (see below). The first
   time, use the nominal of the harmonic change section (Setting
   TAG_OFFSET) with your cable and converter figures.
4. For every channel, DIRECT_GAIN, COMB_FEEDBACK, COMB_GAIN and LOOP_PHASE.
   Start with zero gains if you commission the loops one by one.

Then wait for the tag lock. TAG_STATUS bit 0 falls when the first tag has
labelled the grid, and HARMONIC_STATUS bit 5 rises at the first turn start
after that. Read FAULT_PRESENT, which must read zero, and TRIP_COUNT, and
write that count to TRIP_CLEAR. A clear that answers error-refused met a
fault that is still present, or named an old count: read both again.

Every dsp reset, from RESET_CONTROL or from a lost reference, clears the
settings of block 1 and trips, so after it you repeat the steps above
before the clear.

Set TAG_OFFSET with test switches
---------------------------------

TAG_OFFSET places the board's harmonic switch on the probe's. Its nominal
comes from the probe cable and the converter's pipeline latency, but a
board's real path differs, and a wrong setting shows as a phase transient in
every drive at every switch. Measure it once per board, and again after a
change of the probe cable, with the procedure of the TAG_OFFSET procedure
section. In short:

1. Take the cavity out of the path and feed the machine's RF, the signal
   that would drive the cavity, through the probe cable into the channel's
   ADC input. The cavity's own phase change at the new harmonic would
   otherwise be read as a timing error, and the script refuses a result
   whose two step sizes disagree.
2. Set the channel's gains to zero, write the nominal TAG_OFFSET and clear
   the trip once the tag has locked.
3. For each of the four test switches (h₀ to h₀ + 1 and back, h₀ to
   h₀ + 10 and back), arm HARMONIC_NEXT, arm the snapshot with D = 8, let
   the machine flag the switch, and read the dump that the section lists
   into a file once SNAPSHOT_STATE reads 3. Resume the snapshot.
4. Run ``scripts/tag_offset.py`` on the four files. It prints
   ``tag_offset: write N``, or exits with status 1 or 2 and no setting.
5. Write TAG_OFFSET = N and clear the trip that the re-arm of the tag lock
   raises. You need not wait for the lock to settle before the next run,
   because the script corrects every switch with the lock error and trim
   that the snapshot recorded.

Follow a harmonic change
------------------------

The machine's timing system marks the switch turn with the flag in its
revolution link words. You only arm the new harmonic and the loop phases for
it, before the flag comes.

1. Read HARMONIC_STATUS. Bit 0 (armed) must be clear and bit 5 (settled)
   set.
2. Write LOOP_PHASE_NEXT of every channel with its loop phase at the new
   harmonic. These writes are refused once a switch is armed.
3. Write HARMONIC_NEXT with the new harmonic (30 to 77). This arms the
   switch. TAG_OFFSET, EXTERNAL_DELAY and the loop phase registers are
   refused from now until the switch has run or you cancel it.
4. After the flag, HARMONIC_STATUS shows committed and then done, with the
   turn count of the switch in bits 31 to 16. LOOP_PHASE then reads the
   value that you armed.

A flag that finds nothing armed, or that comes before the grid has settled,
is a harmonic fault. It trips the drives, and you clear it by writing
HARMONIC, which the trip allows, and then the trip.

Read a snapshot
---------------

The snapshot store keeps the last 16 turns of every channel's comb input.
Write SNAPSHOT_CONTROL with command 1 (arm) and the turns to keep after the
switch in bits 12 to 8, for example 8 for eight turns on each side. Command
2 stops it at the next turn start instead. SNAPSHOT_STATE reads 3 once it
has stopped, and SNAPSHOT_STATUS on the capture page reads 1 once you can
read it. Write CAPTURE_CHANNEL, read the record registers 0xC000 to 0xC009
and the words from 0xC800 on, and then write SNAPSHOT_CONTROL with command 3
to let it run again. The switch snapshot section explains how the record
places every word in its turn.

Read the post-mortem store
--------------------------

After a trip, CAPTURE_STATUS reads 1 and the post-mortem store holds the 96
turns before the trip. Write CAPTURE_CHANNEL, read the record registers
0x8001 to 0x8007 and the words from 0x9000 on, for every channel that you
need. The trip clear releases the store, which then writes over the oldest
words, so read everything before you clear the trip. The post-mortem
section explains the record.

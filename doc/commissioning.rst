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
5. Write TAG_OFFSET = N and, if N differs from the offset in force, clear
   the trip that the re-arm of the tag lock raises. You need not wait for
   the lock to settle before the next run, because the script corrects
   every switch with the lock error and trim that the snapshot recorded.

Measure each channel's response
-------------------------------

The loop runs as a one-turn delay only when EXTERNAL_DELAY equals the delay
of the path outside the FPGA, from the DAC word through the amplifier, the
cavity and the probe cable back to the ADC, and when each channel's
LOOP_PHASE cancels that path's phase at the carrier. You measure the path
with the board's response unit and the host client (client section), with
the cavities in place and the machine's RF on, at a fixed f_rev.

Set every gain to zero so that the loop is open, keep the trip cleared, and
sweep each channel in turn::

    python3 -m otfb_client --host BOARD sweep --excite 0 --loop open \
        --amplitude 4096 --k 12 --out open0.tsv

The client turns the tone on at the excited channel, steps f_x across
±1.0 MHz on the frequency plan of the response section (never at the
carrier itself), waits the settle count at each point so that the cavity's
transient decays, and writes one row per point. A point that saw a trip, a
harmonic change or a saturated launch is marked, and the fit leaves it out.
The tone is left off at the end. A sweep of 40 points at k = 12 with the
default settle count of 2,000 samples holds the tone for about 12 ms per
channel, plus the request traffic.

Set EXTERNAL_DELAY and the loop phases
--------------------------------------

Fit all eight tables together::

    python3 -m otfb_client --host BOARD fit open0.tsv open1.tsv ... open7.tsv

For every channel the client prints the fitted delay, the cavity's centre
and loaded Q and the path's gain. It proposes one EXTERNAL_DELAY, because
the eight loops share it, and for each channel the LOOP_PHASE at the
measured f_rev. It also prints each channel's delay residual against the
shared value and the phase drift that the residual gives across 150 to
200 kHz. A residual beyond ±0.42 ns is reported as a cable to trim by the
amount shown, and ``fit`` exits with status 1. Trim the cable and measure that
channel again rather than leaving the error in its loop phase, because a
loop phase corrects the carrier at one f_rev only.

Write the proposed values while the drives are still open::

    python3 -m otfb_client --host BOARD write EXTERNAL_DELAY 0x....
    python3 -m otfb_client --host BOARD write LOOP_PHASE --channel 0 0x........

A dsp reset clears these settings, so keep the values and write them again
after every reset, with the rest of the settings of the first power-up.

Close the loop
--------------

Close the loops one channel at a time at low gain first, then at the
operating gains. Write COMB_FEEDBACK, COMB_GAIN and DIRECT_GAIN for the
channel (the response section gives the gains with which the loop was
verified, a = 0.875, b = −0.375 and g_d = −0.125), and check with a
closed-loop sweep that the loop behaves as the open-loop measurement
predicts::

    python3 -m otfb_client --host BOARD sweep --excite 0 --loop closed \
        --amplitude 2048 --k 14 --out closed0.tsv
    python3 -m otfb_client --host BOARD predict open0.tsv closed0.tsv --limit 0.05

``predict`` compares the measured loop gain A/(A + X) beside every
revolution harmonic in the band with the gain that the open-loop fit and the
settings predict. A large error means that the loop does not see the path
that was measured, for example because a setting was lost in a reset or a
cable was moved. The response section states the stability condition of the
gains. If a channel trips or saturates while its loop is closed, set its
gains to zero, clear the trip and measure its path again.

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

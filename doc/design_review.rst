Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. A second review of the plan later
added the cases P1 to P3, and the development found the cases D1 to D8. A
separate review of the two changes of D8 found D9 and D10. A reading of the
image, its tests and its documents at commit f42f596 found D11 to D16, and
the timing closure of the full image found D17. The harmonic change was
reviewed in the same way before its design (H1 to H5), and its tests and
place and route found HD1 to HD6. Release 2.1 (switch snapshot, board
setting of TAG_OFFSET, switch rules and identification) was reviewed in the
same way before its design (S1 to S5), and its development found SD1 to
SD6. The loop response measurement and the host client of release 2.2 were
reviewed in the same way before their design (L1 to L5), and their
development and release runs found LD1 to LD14. Each row names the
test or run that covers the case. A test that has not yet run to completion on
the full design is marked open in the last column, and the README's known
issues give its state.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Both oscillators run on one phase, so the carrier crosses the FPGA
       without delay and the loop misses a true one-turn delay by ω·T_x. At
       h = 30 and T_ext = 3 µs that phase moves 157° between 150 and 175 kHz.
     - serious
     - The timing engine computes the carrier advance Φ = ω·T_x once per link
       word and the remodulating oscillator adds it. The loop phase register
       holds only the fixed cavity offset.
     - Top-level scenarios ``sweep_h30`` and ``sweep_h77`` (sweeps at
       T_ext = 3 µs). Unit test ``timing_engine`` checks Φ against floating
       ω·T_x.
   * - R2
     - A crossing FIFO of 512 words read from half full holds 6.4 µs, so the
       direct path takes about 7.2 µs against 1.2 µs.
     - serious
     - The ADC crossing is an 8-word FIFO in LUT RAM with about 50 ns of
       backlog.
     - Top-level scenarios ``one_turn_150``, ``one_turn_175`` and
       ``one_turn_200`` measure the direct path pin to pin.
   * - R3
     - The crossing latency changes from one start to the next (seven
       CLKDIVF phases, two read phases), by 12.5 to 37.5 ns against the 1 ns
       one-turn limit.
     - serious
     - The read side starts from a reference-derived marker, checks the fill
       at start against the expected value and retries on any other value.
     - Unit test ``adc_capture`` (restarts of each side at every phase).
       Top-level ``restarts`` scenario, with 20 or more restarts in
       ``tb/top/run_full``.
   * - R4
     - A reset of one side of the ADC FIFO leaves the other pointer set, so
       the fill stays beyond full, or the Gray pointer jumps by several bits.
     - serious
     - A reset of either side resets both pointer sets, each released in its
       own domain. A slip re-centres the FIFO.
     - Unit test ``adc_capture`` (reset of each side alone in mid-traffic).
   * - R5
     - With request and acknowledge toggles both set, a dsp reset clears the
       acknowledge and the held access runs again, and an eth_tx reset lets
       the guard run a trip clear from a domain in reset.
     - serious
     - A sender never toggles while the receiver's synchronized reset is set
       and answers with an error. A side leaving reset loads its toggle from
       the other side.
     - Unit test ``host_crossing`` (each side reset in mid-access, access in
       the first cycle after each reset ends).
   * - R6
     - After a reference loss nothing switches the DCSC back, and switching
       back after the dsp reset has ended sends runt pulses to every flop.
     - serious
     - The guard asserts the dsp reset before switching away, waits 100 µs of
       stable reference and lock, switches back with the reset held and then
       releases it.
     - Unit test ``guard``. Top-level scenario ``protection_reference``.
   * - R7
     - A late duplicate of a resync sets the last sequence number back, and
       the retransmitted trip clear runs twice.
     - serious
     - A resync is accepted only while unsynchronized after a bridge reset.
       Each bridge reset draws a session number that every request carries.
       A trip clear names the trip count it clears.
     - Murphi message model (covers reached), traces in
       ``tests/cases/host`` replayed by ``host_protocol`` and
       ``bridge_request``.
   * - R8
     - With the tag window open from reset, 47 of 64 start phases miss it and
       pull-in at 50 ppm takes 50 ms. With the window armed by the first tag,
       an absent tag is never a fault.
     - serious
     - Not locked is a tag fault. The first tag relabels the grid index,
       which moves no sample, and opens the window.
     - Unit test ``timing_engine`` (40 random start phases, fires identical
       to an untagged twin). Top-level scenario ``no_tag``.
   * - R9
     - The return unit needed 7 multipliers for a loop phase rotation, which
       also added 37 ns to the direct path.
     - serious
     - The loop phase and Φ are added to the remodulating oscillator's phase,
       so no rotation stage exists.
     - Resource report of the full place and route (runs/).
   * - R10
     - A tag lost at 150 kHz just after an early one was detected 8.2 to
       8.8 µs after the last good tag.
     - minor
     - Tag window ±2 grid samples, missing tag declared 2 samples after its
       expected index.
     - Unit test ``timing_engine`` (fault 7.10 µs after the delayed tag).
       Top-level scenario ``protection_tag`` measures to mid-scale at the
       pins.
   * - R11
     - The ADC needs 17 IDDR71B lanes, not 18, because the bit clock is not
       deserialized.
     - minor
     - Corrected.
     - Pin check and the lane count of the full place and route (runs/).
   * - P1
     - Each step of the read point skips or repeats a sample inside the
       return resampler's taps for about five slots, about 14 times per
       sweep on every channel.
     - serious
     - The return resampler shifts history samples into its taps by their
       index, two in a slot where the read point advances and none where it
       moves back.
     - Unit test ``return_resampler`` (forced steps of D against an ideal
       interpolation of the same history).
   * - P2
     - Compensating a different ADC start latency only in the grid
       resampler's input time leaves a carrier phase error of 90° at 10 MHz
       for 25 ns.
     - serious
     - Only starts with the expected fill are accepted, so no compensation is
       made and T_x stays exact.
     - Unit test ``adc_capture`` (latency identical after every restart).
   * - P3
     - A dsp reset can clear the acknowledge toggle so that it matches the
       request, and the bridge reports success for a write that never ran.
     - serious
     - The acknowledge carries an executed bit that only real execution sets
       and the receiving reset clears. An acknowledge without it is reported
       as an error.
     - Unit test ``host_crossing``.
   * - D1
     - The demodulation image of a line at the band edge of the lowest
       carrier (4.5 − 1.0 = 3.5 MHz) lands at −8.0 MHz, inside the plan's
       decimator transition band, and the grid resampler folds it to
       1.6 MHz.
     - serious
     - The decimator's stopband starts at 8.0 MHz and still reaches −98 dB
       from 8.6 MHz.
     - ``scripts/gen_filters.py --report`` and unit test ``decimator``.
   * - D2
     - A left bank of the CABGA381 package bonds 16 LVDS pairs (8 A/B and
       8 C/D), and the ADC needs 18, so the lanes cannot stay in one bank and
       A pins alone give too few pairs.
     - serious
     - Channel 7 moves to bank 7, the bit clock reaches it through
       ECLKBRIDGECS, and LVDS inputs use A or C pins.
     - Pin check ``pins``, unit test ``adc_capture``, pack of the full image.
   * - D3
     - The delayed tag is known to one clock, and a proportional-only trim
       turned that quantization into a swing between its ±49.6 ppm limits
       every 7 turns at 175 kHz (0.57 ns peak to peak of one-turn delay, SNR
       at ±1 MHz down to 61 dB).
     - serious
     - Proportional plus integral trim with a 1024-turn time constant.
     - Unit test ``timing_engine`` (steady lock, 7 ps rms). Top-level
       scenario ``one_turn_175``.
   * - D4
     - The dsp reset could end on either phase of the reference marker, and
       after half of all dsp resets the ADC crossing refused to start.
     - serious
     - The dsp reset ends on the clock after a reference strobe.
     - Top-level scenarios ``resets`` and ``restarts``.
   * - D5
     - The tag offset resets with the dsp domain and can only be written
       after the lock, and a change then gave a permanent tag fault.
     - serious
     - A change of the tag offset re-arms the lock, which relabels at the
       next delayed tag.
     - Unit test ``timing_engine`` (four offset changes).
   * - D6
     - The first pack of the full image used 91% of the flip-flops, and
       neither placer could legalise it.
     - serious
     - Pipeline stages that the units did not need were removed, 40% of the
       channel flip-flops.
     - Place-and-route record in ``runs/``.
   * - D7
     - The return resampler's newest tap lies three samples ahead of the
       history position, so the plan's bound D ≤ 62 becomes D ≤ 60.9999.
     - minor
     - None needed. T_ext still reaches 3.20 µs at 202 kHz, as derived in
       the budgets.
     - Budget derivation in the specification. Top-level scenario
       ``one_turn_200`` at T_ext = 3 µs.
   * - D8
     - At 80% LUT use (67,255 TRELLIS_COMB of 83,640) the full image placed,
       but router2 stalled at 14,000 to 22,000 overused wires on two seeds.
       The decimator (2,442 TRELLIS_COMB out of context) and the return
       resampler's subfilter bank (about 1,290 LUTs per channel in the full
       netlist) were the largest users.
     - serious
     - The decimator became a transposed form with one shared product graph
       and rounded products (1,486 TRELLIS_COMB out of context). The return
       resampler's subfilter bank moved onto four MULT18X18D per channel,
       which form the set of every grid sample once into a set memory of two
       DP16KD (878 instead of 1,867 TRELLIS_COMB for the return resampler
       out of context). 129 multipliers are used instead of the plan's 98.
     - Unit tests ``decimator``, ``return_sets`` and ``return_resampler``,
       the top-level testbench, and the second place-and-route record in
       ``runs/``, in which the image routed at 58% LUT use after the
       post-mortem and grid bank changes that the same record describes.
   * - D9
     - The first transposed decimator floored each product and added a
       constant of 7 before the final shift. A zero input then gave 1 LSB on
       I and Q, and small inputs up to +0.94 LSB of mean error, which the
       comb raises to about 9 LSB (1.6 DAC LSB of carrier with no probe
       signal at a = 15/16, b = 1).
     - minor
     - Each product is rounded through the carry-in of its chain stage, and
       the final shift rounds half to even, so a zero input gives zero.
     - Unit test ``decimator`` (zero input, mean error at σ = 0.5, 1 and
       2 LSB).
   * - D10
     - The decimator unit test measured the RTL's stopband against −85 dB,
       so a loss of 12 dB against the specification's 97 dB would have
       passed.
     - minor
     - The test measures tones from 8.0 MHz against −97 dB.
     - Unit test ``decimator`` (planted tap error fails at −89.9 dB).
   * - D11
     - A lost reference resets the dsp and eth_tx domains and can stop both
       clocks while the post-mortem store holds the turns before the trip.
       Had the freeze, the record or the read window been cleared by either
       reset, the history would be lost before the host could reach the
       board again.
     - serious
     - None needed for the resets. The memories, P, X, L, the state and the
       hold have no reset, the dsp reset forces the freeze, and the guard
       keeps the trip until an accepted clear. The post-mortem section now
       states what the host sees during and after the outage. A runt pulse
       at the clock switch with a write still pending can disturb the
       record, and is not simulated.
     - Unit test ``postmortem`` (reference loss while writing and while
       frozen, with both clocks stopped and both domains reset).
   * - D12
     - A guard reset alone, which the top-level testbench can force, cleared
       the DCSC select and set the dsp hold on the same asynchronous reset,
       so the processing clock could switch before the dsp reset was
       asserted. With the guard as it was, the guard unit test saw the
       select move to the oscillator with the dsp reset still released at
       all three oscillator frequencies.
     - minor
     - The guard reset sets the hold asynchronously and clears the PLL
       request, and the select follows the request through four flops that
       have no reset and start on the oscillator at configuration. Every
       move of the select comes four guard clocks after the hold.
     - Unit test ``guard`` (guard reset alone while host reads run, select
       monitor, access on the first eth_tx clock after the reset; planted
       fault ``select_with_reset`` fails).
   * - D13
     - A sender that sends link words faster than one per 0.74 µs fills the
       4-word link crossing FIFO, and a word that found it full, or that ended
       while a dsp reset held the write side, was dropped without a count, so
       the host could not see the loss.
     - minor
     - The link receiver counts every such word in ``dropped_words``, a fifth
       link counter that crosses as a Gray code like the other four and reads
       at LINK_DROPPED (0x1017). A word that meets a dsp reset between its
       acceptance and its write is counted too.
     - Unit test ``link_receiver`` (bursts into a stopped crossing and at the
       timing engine's pace, dsp resets over word ends, a reset sweep around
       the end of a word, saturation at 0xFFFF). Unit test
       ``register_file`` and top-level scenario ``host_access`` read it.
   * - D14
     - TAG_OFFSET took any 16-bit value, but the timing engine ignores a tag
       that arrives while the previous delayed tag is still counting. Above
       390 clocks that happens at the highest revolution frequency (202 kHz),
       and the lost tags give a tag fault.
     - minor
     - The register file refuses a TAG_OFFSET write above 390 with
       error-refused before it crosses into the dsp domain, so the offset
       and the tag lock are unchanged.
     - Unit test ``register_file`` (390 accepted, 391, 0xFFFF and 0x7FFF8000
       refused with no dsp access). Top-level scenario ``host_access``
       (391 refused, offset unchanged).
   * - D15
     - The four-state run simulated the synthesized netlist, whose flip-flop
       models start at their reset value, so it could not show a flip-flop
       left unknown for want of a reset. Icarus 13 had not finished
       compiling the netlist after an hour.
     - minor
     - The run simulates the RTL of ``otfb_top`` with the ECP5 models, so
       every flip-flop and memory without an initial value starts unknown.
       The filter package gives its tables as constant functions, and four
       other constructs were rewritten, so that Icarus reads the RTL.
     - ``tb/fourstate/run`` (``make fourstate``, part of ``make test``), and
       its four planted faults, among them ``dac_select_reset``.
   * - D16
     - ``sim/ecp5/DP16KD.v`` was checked only against Yosys's memory mapping,
       so its output register, write-through, reset and chip select paths
       were never exercised, and the post-mortem store now reads through
       the output register.
     - serious
     - A directed test drives the model in each use of the image and in
       three settings around them, against expected values written from the
       block's behaviour as the project understands it, not checked against
       the vendor's memory guide.
     - Unit test ``ecp5_models`` (eight cases, eight planted model faults).
   * - D17
     - The timing bundle's registered fan-out tree, which the plan gives to
       reach sixteen resamplers, held 3 of its 12 copies in the synthesized
       netlist, because Yosys merged copies with equal inputs, and every
       channel's logic that is alike in all channels merged with it. With
       each channel in its own strip, one flop then drove all eight strips
       (a 13.93 ns net in the eighth full place and route). The post-mortem
       groups' address copies merged the same way.
     - serious
     - ``flow/synth.tcl`` sets the keep attribute on every flop that drives
       a ``(* keep *)`` register before synthesis, and the post-mortem
       groups' address and strobe are marked ``(* keep *)``.
     - ``scripts/check_copies.py`` in ``make pack`` (12 tree copies and 32
       group addresses; it fails on the netlist of commit 8993f7d), and the
       floorplan record in ``runs/``.

Review of the harmonic change
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The host cannot name the machine's switch turn, because its requests
       arrive an unknown number of turns late and the tag carries no turn
       number. A switch one turn off leaves the advance wrong by
       Δh·ω_rev·T_x, 217° at Δh = 1, 175 kHz and T_x = 3.44 µs.
     - serious
     - Bit 31 of the link's f_rev field flags the switch from a stated lead.
       The host only arms the new h and loop phases, and a flag with nothing
       armed is a harmonic fault (fault bit 8).
     - Top-level scenarios ``switch_175``, ``switch_200_step``,
       ``flag_lost``, ``flag_unarmed`` and the negative runs
       ``switch_lead_below`` and ``switch_lead_above`` (CI), and
       ``full/switch_150``, ``full/switch_200`` and
       ``full/sweep_switches`` (``make sweep``), with leads at both ends of
       the window. Unit tests ``link_receiver`` (flag past the range check)
       and ``harmonic`` (switch turn).
   * - H2
     - Gates keyed to the fire of grid sample 0 miss samples 0 to 10 of the
       switch turn, whose data was mixed about 63 clocks earlier at the old
       harmonic.
     - serious
     - The switch instant is the mixing time of grid sample 0's data, so the
       data, comb and machine turn boundaries meet at sample 0. TAG_OFFSET
       is set from the probe delay.
     - Unit tests ``comb`` (restart turn against a floating-point comb),
       ``return_resampler`` (every zeroed instant), ``timing_engine`` and
       ``harmonic`` (``restart`` on exactly S₀ to S₀ + 63, ``out_zero`` on
       exactly the windows that meet S₀ − 64 to S₀ − 1). Every DAC word
       equals the model through each top-level switch.
   * - H3
     - HARMONIC could not be set after power-on or a dsp reset, because the
       first link word sets running and writes while running were refused.
     - serious
     - HARMONIC is written while the drives are tripped and refused only
       while they are live or a switch is armed.
     - Unit tests ``register_file`` and ``harmonic`` (every write rule), and
       scenarios ``harmonic_arming`` and ``reset_armed`` (HARMONIC after
       power-on and after a dsp reset with the link running, then a clear
       and the carrier).
   * - H4
     - The word arithmetic did not fit: a second increment and advance in
       series end at 89 of the 80 clocks between words, and a second chain
       costs more than the tenth allowed. The ramp starts up to 275 clocks
       before sample 0 fires.
     - serious
     - One division per word gives the increment per unit harmonic with 7
       guard bits, and 7-bit passes form both increments and advances. t_s
       is predicted one turn ahead.
     - Unit test ``harmonic`` (words 79 to 80 clocks apart, results in force
       57 clocks after the read at most, t_s within 0.01 clocks at
       200 kHz/s) and ``make growth`` (see HD3).
   * - H5
     - The loop phase stays at its old value across a switch, and a cavity
       whose delay differs from the shared T_ext then carries a residual
       phase up to 2.4 times the whole sweep's.
     - serious
     - Each channel's next loop phase is armed with the new h, in a second
       bank, and the bank flips on the first ramp launch.
     - Unit tests ``remodulator`` (bank select against the model) and
       ``harmonic`` (one flip, in the clock before the first ramp launch).
       The top-level switches arm new loop phases, and every DAC word
       equals the model.
   * - HD1
     - The specification-based test found the engine one turn early against
       the stated turn rule in 10 of 52 switches above 184 kHz with long
       T_ext, where a sample 0 fires between the read of the flagged word
       and its results. The following turn's ramp could also start before
       the products were ready.
     - serious
     - The rule is stated on the read clock with the margin that the output
       zeroing needs, and the engine tests the predicted sample 0 and the
       one after it on that clock.
     - Unit tests ``harmonic`` (group 2) and ``timing_engine`` (the read
       swept clock by clock across a sample-0 fire at 200 and 202 kHz).
   * - HD2
     - The TAG_OFFSET rule of the harmonic change section simplified
       d_p + 67.5 − LATENCY to d_p + 47.5 instead of d_p + 57.5, so a board
       set by it switched 9.4 clocks early.
     - minor
     - Corrected in the section.
     - Negative scenario ``full/switch_tag_offset`` (must fail the instant
       check).
   * - HD3
     - The timing engine alone grew by 16.9 % in LUTs against the tenth
       allowed, 270 LUTs of it in the ramp and its products.
     - serious
     - The tag judgement and the trim update run one bit per clock, since
       tags come hundreds of clocks apart, and the trim clamp maps onto carry
       chains. The shared bundle field saves 32 flops in every tree copy.
     - ``make growth`` and the unit test ``timing_engine`` (trim in force
       115 clocks after each delayed tag, lock figures measured again).
   * - HD4
     - The first place and route runs of the change missed eth_tx on two
       seeds and guard on one: the TAG_OFFSET refusal and the capture read
       multiplexer as deep cones, the post-mortem block selects behind one
       decision net, the transmitter's job loads and the parser's header
       enable behind combinational handshakes, and the guard reset through
       the trip clear to RF-off.
     - serious
     - Each path starts at flops near its end.
     - ``make pnr``, runs 12 to 15 in ``runs/``.
   * - HD5
     - The crossing report found the post-mortem record's new fields and
       the harmonic fault's synchronizer unlisted.
     - minor
     - Both are listed in ``constraints/crossings.tsv``.
     - Crossing report in ``make pnr``.
   * - HD6
     - The drive's carrier through the top-level switches showed the board's
       phase switching 1.47 to 1.53 clocks after the probe's switch at the
       mixer, with TAG_OFFSET set from d_P = 7 clocks, the figure that the
       unit latencies give. At Δh = 21 and T_ext = 0 the drive's error within
       the switch reached 56.0° against a limit of 44.0°.
     - serious
     - d_P is derived as 5.512 clocks from one sample traced through the
       top level (harmonic change section, Probe path to the mixer), and
       TAG_OFFSET is d_p + 56.012 clocks rounded. The unit latencies' figure
       had taken 12.5 clocks to ``adc_valid`` from a measurement that runs to
       the edge that ends its clock, and a launch wait that does not occur.
     - Scenarios ``full/switch_175_text0``, ``full/switch_sweep_text0`` and
       ``full/sweep_switches`` (drive carrier through the switch), the probe
       path trace ``tb/top/trace/run`` and the bench's check of d_P against
       each run's ADC latency.

Review of release 2.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A TAG_OFFSET procedure that nulls the phase step after a switch also
       nulls the cavity's own phase change at the new harmonic. With loaded
       Q 5 tuned to 30·f_rev, h 30 to 31 shifts the probe by 18.2° and 30 to
       40 by 71.1°, read as 23 and 9 clocks of timing error at 175 kHz. A
       testbench probe that is a pure delay passes anyway.
     - serious
     - TAG_OFFSET is measured with the cavity out of the path (TAG_OFFSET
       procedure section). Two step sizes must read the same error, so a
       resonance left in the path is refused.
     - Scenarios ``tag_procedure_minus_2p6``, ``tag_procedure_plus_0p4`` and
       ``tag_procedure_plus_2p3`` (probe path offset by −2.6, +0.4 and
       +2.3 clocks with the converter's noise, setting within 0.69 clocks of
       the ideal, drive carrier through the next switch within its limit),
       ``tag_procedure_resonator`` (bias −23.3 and −9.3 clocks, refused),
       and ``make procedure`` on the committed dumps.
   * - S2
     - A TAG_OFFSET change reaches t_s only through the tag lock (1,024-turn
       time constant), so a fit across settings taken before the lock
       settles is wrong, and waiting 17 ms per setting costs minutes of
       simulation each.
     - serious
     - The snapshot record carries the lock error and trim of the last
       judged tag before the switch, and the procedure corrects every
       switch with them. The section states the wait without the
       correction (3,700 turns).
     - CI procedure scenarios, which switch soon after the lock and need
       the correction (``tag_procedure_plus_0p4`` would read 2.4 clocks off
       without it), and ``full/tag_procedure_after_change`` in make sweep.
   * - S3
     - Cancelling an armed switch on a loss of tag lock can cancel a
       committed one without a harmonic fault, and the drives then run at
       h₁ while the machine runs at h₂.
     - serious
     - A missed or bad tag trips but neither relabels nor cancels, and a
       committed switch completes on the turn it chose. The engine already
       behaved so; the rule is now stated and tested.
     - Scenario ``switch_tag_missing`` (tag lost on the turn before a
       committed switch: the switch runs on the machine's turn, the drives
       carry h = 51 after the clear), unit test ``harmonic`` group
       ``rules`` (missed and bad tags while armed and committed).
   * - S4
     - Gating the arm on the tag lock leaves the relabel open for up to a
       turn: a host that clears and arms 2 µs after the lock has its switch
       chosen on raw labels up to 32 samples from the new sample 0.
     - serious
     - The grid counts as settled only from the first fire labelled 0 after
       a relabel (HARMONIC_STATUS bit 5). HARMONIC_NEXT is refused before
       it, a flagged word read before it is a harmonic fault, and
       TAG_OFFSET and EXTERNAL_DELAY writes are refused while a switch is
       armed.
     - Scenario ``switch_settle`` (arm refused before and just after the
       first lock, the flag a harmonic fault, the arm accepted after the
       settled fire), unit tests ``register_file`` and ``harmonic``, planted
       faults 11 and 12.
   * - S5
     - Identification from git tags and commit hashes ties the bitstream to
       later commits, and a constant folded into the read multiplexer
       changes LUTs and placement in the eth_tx domain.
     - serious
     - Release number and interface revision from
       ``rtl/identification_pkg.sv``; BUILD_ID from the tree names of
       ``constraints``, ``flow`` and ``rtl``; a ROM of 32 kept LUT4 cells,
       so a new value changes INIT values only.
     - ``make repeat`` (inverted identifier, seed 1 routed twice, equal
       apart from the 32 INIT values, ``runs/2026-12-22-identification-placement.md``),
       the identification read in ``host_access`` and in the netlist smoke
       test against the checkout's tree name.
   * - SD1
     - The latency account of the switch gave d_P = 6.5 to 7.5 clocks
       against the 5.5 that the drive showed. It took 12.5 clocks to
       ``adc_valid`` from a figure that runs to the edge ending that clock,
       and a launch wait that never occurs.
     - serious
     - d_P = 5.512 clocks from one sample traced through the top level, and
       TAG_OFFSET = d_p + 56.012 rounded (see HD6).
     - ``tb/top/trace/run`` (fails on a 15 ns board delay) and the bench's
       d_P check against each run's ADC latency.
   * - SD2
     - A switch 5,120 turns after the lock with the reference 55 ppm fast
       cannot run: 55 ppm lies beyond the trim's ±49.6 ppm, the tag leaves
       its window at 14.55 ms and the second switch comes one turn late.
     - minor
     - The architecture sets the trim to ±50 ppm. The release 2.1 run
       expected no trip at 55 ppm, which the specification does not
       promise, and failed. The scenario now checks the specification's
       outcome: the tag fault at the window's edge, mid-scale within
       10 µs, RF-off held, a clear refused and each switch on the turn that
       the lead window gives with the lock error added. Settled switches
       with the reference 45 ppm fast and slow, inside the range, are
       added.
     - ``full/switch_settled_200_reference`` (208 checks),
       ``full/switch_settled_200_plus_45`` and
       ``full/switch_settled_200_minus_45`` (265 checks each), all passing
       in the release 2.2 run.
   * - SD3
     - The first place and route with the snapshot store missed eth_tx on
       both seeds: the eth_tx reset net to a new register file flop
       (7.39 ns on one net) and the snapshot page's record selection. The
       first integrated image missed it on seed 2 on one net from the
       bridge to channel 6's snapshot address copy (8.28 ns), driven by a
       flop that Yosys had merged with the capture window's equal address
       bit.
     - serious
     - Each path starts at flops near its end (clock and reset plan): the
       eth_tx reset has a last synchronizer flop for each of four users,
       the capture block answers from copies and registered answers, and
       the snapshot store takes a read into arrival flops of its own. The
       two stores' request flops in the bridge are kept apart, and
       ``scripts/check_copies.py`` counts them in CI.
     - ``make pnr`` of the release run; ``check_copies`` in ``make pack``
       (failed on the netlist without the kept flops, 0 of 13 found);
       the snapshot unit test's latency check.
   * - SD8
     - In the first integrated place and route that met every clock on
       three seeds (commit c4e47c4), every seed's worst dsp path ran from
       channel 0's grid index through grid index decode that synthesis had
       shared between the post-mortem and snapshot stores into the
       snapshot's event record clock enable: 11.7 to 13.0 ns, eight LUTs,
       and seed 3 missed dsp_clk at 76.8 MHz. The worst eth_tx paths were a
       post-mortem channel's grant gated with its window copy before the
       groups' decode (slack 0.12 and 0.55 ns on seeds 1 and 4) and an
       address bit of the capture block that drove both its own decode and
       the register file (0.04 ns on seed 3).
     - serious
     - The top level feeds the snapshot store through a kept register
       stage of its own (snapshot section); the grant takes the window into
       its flop; the capture block compares its blocks on the lookup clock
       and decodes its own kept copy of the access.
     - ``make pnr`` of the release run; ``check_copies`` counts the input
       stage's grid index and the access copy; the post-mortem, host bridge
       and top-level tests.
   * - SD4
     - Yosys' ``opt_lut_ins`` ties a LUT input that the INIT value ignores
       to a constant, so an identifier could change the ROM's connections.
     - minor
     - The ROM's LUT4 cells are kept, and every word is filled so that each
       LUT depends on all four address bits for any identifier.
     - ``make repeat`` comparison.
   * - SD5
     - Yosys named a timing engine flop after the register file net that it
       drives, so the crossing report found one link word path unlisted.
     - minor
     - The crossing's destinations also name ``@timing_engine.sv``.
     - Crossing report in ``make pnr``.
   * - SD6
     - In ``host_access`` a few extra reads move the later actions, and the
       sample checks after the dsp reset then measure the restart transient.
     - minor
     - The identification registers are read in one request; the weakness
       is stated in the verification section.
     - ``host_access``.
   * - SD7
     - Scenarios that read a whole snapshot schedule their next action at
       a fixed time. Two more eth_tx clocks per window read made a
       1,024-word readback about 33 us longer, and the next arm, clear or
       measurement window came too early: the procedure refused its dumps,
       a post-mortem check found 89 new words, and a measurement window
       held a restart.
     - minor
     - Each of those scenarios leaves 60 us more after each readback. The
       weakness stays: a slower read path can again move an action past
       its slot, which then fails a check rather than passing silently.
     - ``tag_procedure_*``, ``snapshot_trip``, ``host_access`` in the CI
       set, ``full/tag_procedure_*`` in ``make sweep``.
   * - L1
     - EXTERNAL_DELAY is shared, but a fit per channel gives each channel
       its own delay. At h = 57 and 175 kHz two cavities at 2.400 and
       2.425 µs leave one channel 90° off at the carrier with 2.400 µs
       programmed, and its comb 25 ns off one turn. A fit error of 1 ns
       adds to the one-turn bar.
     - serious
     - The client fits every channel, proposes one EXTERNAL_DELAY and each
       channel's loop phase for it at the measured f_rev, and reports each
       residual against a tolerated mismatch of ±0.42 ns derived from the
       one-turn bar (client section), with the drift it gives over the
       sweep. A residual beyond it is reported as a cable to trim.
     - Client cases ``plant_open_150_a`` to ``plant_open_200_c`` (three
       plant sets at 150 and 200 kHz, delays different on every channel):
       fitted delay within 0.25 ns, loop phase within 1°, residuals beyond
       the tolerance reported; ``plant_open_ci`` in CI; the closed-loop
       scenarios ``plant_loop_150`` (CI) and ``full/plant_loop_200``; the
       client's proposal tests; the closed-loop client cases
       ``plant_closed_150``, ``plant_closed_200`` and
       ``plant_closed_sweep`` at the proposed settings.
   * - L2
     - The drive A and the excitation X were taken at different scales and
       time references: N detection samples hold 2N drive samples, and a
       drive sample multiplied by the tone of the clock it reaches the
       accumulator is rotated by its latency (36° at 1 MHz for 8 clocks).
     - serious
     - Each drive sample is multiplied by the conjugate of the very tone
       sample added to its sum, each accumulator keeps its own count (N and
       2N), and the offset between the two references is the stated d_Y
       inside T_ref.
     - Unit test ``response`` (every tone word, product and sum against the
       model and against sums of its own, counts N and 2N);
       ``response_basic`` and every top-level run compare the result with
       the model on every clock; ``plant_closed_150``, ``plant_closed_200``
       and ``plant_closed_sweep`` compare A/(A+X) with the prediction.
   * - L3
     - A start fill corrected in the grid resampler's input time instead of
       a retry would leave the decimator's output 25 ns late after such a
       start and a measured delay 25 ns off.
     - checked, not a fault
     - None: the ADC crossing retries every start until the fill is the
       expected one.
     - Client case ``plant_repeat`` (ten points before and after an adc
       and a dsp restart); the top-level ``restarts`` scenarios.
   * - L4
     - A sweep taken on a ramp moves the carrier between points: at h = 30,
       200 kHz/s and 2 ms a point, with T_ext = 0 against a true 2.5 µs,
       the carrier term moves 10.8° a point and fits as 0.6 µs of delay.
     - serious
     - Each point's carrier term comes from the h and f_rev that its result
       recorded, and a point whose carrier term moved by more than 0.2 rad
       within its window is refused (client section).
     - Client tests of the ramp correction and refusal; client case
       ``plant_open_ramp`` (a sweep during the ramp at 200 kHz/s).
   * - L5
     - The carrier rejection rule admitted f_x = 0 (m = 0), where a carrier
       20 dB above the response adds up instead of cancelling, at the very
       frequency where the loop phase is read.
     - serious
     - m = 0 is never used, \|m\| is at least 4 (a carrier that changes by
       1 % in the window then leaks at most 0.4 %), and the phase at the
       carrier comes from the fit.
     - Client tests of the frequency plan; client case ``plant_carrier``
       (a carrier 14 to 34 dB above the response, a plan with
       \|m\| = 3 refused).
   * - LD1
     - The response section's first carrier term counted the outside
       path's carrier delay twice, so a loop phase taken from it would be
       off by the carrier's phase over that delay.
     - serious
     - The term is the carrier advance of the programmed T_ext alone.
     - The plant's truth file gives the ideal loop phase from the analytic
       response, and the response checker compares every proposal with it.
   * - LD2
     - The images that the DAC's hold leaves and the ADC folds back onto
       the carrier depend on the ADC's sample instant after the DAC word
       (0.988 clocks in the testbench). A model without it moved the ideal
       loop phases by up to 0.5° on the testbench's plants.
     - minor
     - The response section and the client's fit phase each image by that
       offset.
     - The plant's self-test (a wrong image sign is caught); the client's
       fit tests; the open-loop client cases.
   * - LD3
     - The client's closed-loop prediction left the comb's one-turn delay
       out of its numerator, which is right only exactly at a harmonic; a
       point on the 20 MHz/N grid lies up to 10 MHz/N from it.
     - minor
     - The prediction carries the delay.
     - The client's prediction tests; ``plant_closed_150``,
       ``plant_closed_200`` and ``plant_closed_sweep``.
   * - LD4
     - The fitted delay trades against the cavity's group delay. With
       0.1 % of noise per point on a cavity of Q 5, six seeds gave delay
       errors from −0.27 to +0.09 ns.
     - minor
     - The fit reports the standard error of the delay and fails when three
       of them exceed 0.25 ns, so you measure with a larger amplitude or
       window.
     - Client fit tests.
   * - LD5
     - The fit started its delay from an unwrapped phase slope, which loses
       whole turns across the gaps of a plan: on plant set A it found
       825 ns against the plant's 1,499.8 ns. Thirteen images biased the
       delay by up to 0.11 ns.
     - serious
     - The fit starts from a correlation over every delay up to one turn,
       fits from several starts and sums 81 images.
     - Client fit tests (seen to fail on the old start); the open-loop
       client cases.
   * - LD6
     - In the testbench's own closed-loop scenario mid-sweep at 200 kHz/s
       the lines at n = +6 lie 1.22 to 1.32 % from the steady-state
       prediction against 1.07 to 1.10 %.
     - minor
     - The bench predicted each line on a comb tooth at the machine's
       harmonic. In the ramp the design's oscillator and grid follow link
       words that trail the machine by 1.6 µs, so the carrier line moves
       1.68·10⁻⁴ turns a turn against its tooth, which the comb raises to
       about 0.6°. The bench now takes the oscillator and the grid from the
       timing bundle (README known issue 28).
     - ``full/plant_loop_sweep`` (0.38 to 0.90 %), and the plants
       ``machine_teeth`` and ``plant_gain``, which fail it.
   * - LD7
     - The CI set took 18 min 58 s at commit 01907de against its 20-minute
       aim, before the release 2.2 tests were added.
     - minor
     - Four long scenarios run in ``make sweep``, each beside a CI case that
       covers its logic (README), synthesis starts first, the longest unit
       tests next, and the planted faults run four at a time.
     - ``bash .ci/run`` from a clean clone with an empty ``HOME``: 874 s at
       commit 81ef3b4 on an idle machine, 930 s at commit fa40e18 with the
       release run's sweeps beside it.
   * - LD8
     - The timing engine shared a dsp reset release copy: seed 1's worst
       dsp path of the release 2.1 run ran 10.2 ns on that net to a timing
       bundle fan-out flop.
     - minor
     - The timing engine has its own release copy, kept in synthesis.
     - ``check_copies`` in ``make pack`` (requires 10 release copies);
       ``make pnr`` of the release 2.2 run, whose worst dsp paths hold no
       reset net.
   * - LD9
     - The tone reaches all eight remodulators and the detection selection
       gathers from all eight decimators, so both cross the device.
     - minor
     - The tone goes through two kept fan-out copies and eight leaves, the
       selection through gating in each channel and two OR stages, and the
       unit's blocks are anchored in a region between the strips.
     - ``scripts/response_paths.py`` on seeds 2 to 4 of the release 2.2
       run: at most 3.37 ns from a fan-out copy to a leaf and 3.97 ns from a
       decimator to the selection (``runs/2026-12-23-release-2.2-run.md``).
   * - LD10
     - ``make repeat`` failed at commit a58f25f: Yosys left one LUT4 module
       per INIT value of the identification ROM in the netlist, the
       inverted identifier had one more, and nextpnr numbered every net of
       the second ``routed.json`` one higher, although the configurations
       differed only in the 32 INIT words.
     - minor
     - Synthesis removes the library modules that no cell uses before it
       writes the netlist, and the comparison leaves nothing out.
     - ``make repeat`` of the release 2.2 run (passes); the comparison fails
       on the pair of netlists of commit a58f25f.
   * - LD11
     - The response unit's 1,367 reset sinks hang on a shared dsp release
       copy with 7.08 ns of routing on the committed seed and 8.43 ns on
       seed 4.
     - minor
     - None yet; every seed that met its clocks met them with this net
       (README known issues).
     - ``scripts/response_paths.py`` in the release 2.2 run (open).
   * - LD12
     - The link reset cleared the frame pin's I/O register, so a release
       while ``link_frame`` was high armed the receiver at once, it
       collected the rest of the cut frame, and CRC_ERRORS read 1 after
       about two releases in three while words ran.
     - minor
     - The link reset clears neither pin register, so the receiver waits for
       a low sample of the pin itself.
     - Top-level scenario ``link_release`` (power-up inside a frame and
       RESET_CONTROL releases at bits 8, 32 and 56; fails on the old
       receiver with CRC_ERRORS 1 after each release).
   * - LD13
     - The dsp reset cleared the tag's synchronizer and edge detector, so a
       tag already high at the release counted as a rising edge up to its
       width late, and with a large TAG_OFFSET the relabel could be taken
       from it.
     - minor
     - The synchronizer and the detector reset high, so a tag needs a low
       sample after the release.
     - Unit test ``timing_engine``, runs ``cut`` (releases 0 to 19 clocks
       into tags 8 to 20 clocks wide; fails on the old reset values).
   * - LD14
     - The ADC lane budget had no term for the bit clock's longer path
       through ECLKBRIDGECS, ECLKSYNCB and the edge clock tree. With a
       centred clock at the pins, an excess above 0.86 ns leaves no hold
       margin, and the two copies of the budget disagreed.
     - serious
     - Each lane passes a DELAYG in the ECLKBRIDGE_CENTERED mode, and the
       one budget in the I/O timing section gives 0.42 ns of setup and
       0.61 ns of hold margin on assumed figures.
     - ``scripts/check_lane_delays.py`` on the netlist (``make pack``) and
       on every routed seed (``make pnr``), with seven written cases in unit
       test ``lane_delays``. The margin rests on assumed figures and no run
       checks it.

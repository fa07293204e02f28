Clocks and resets
=================

The image has seven clock domains. The processing clock is derived from the
40 MHz machine reference and can fall back to the internal oscillator, so
the DAC interface keeps clocking mid-scale codes when the reference is lost.
The guard domain runs on the internal oscillator alone and owns the
protection and the switch-over (see the protection section).

Clocks
------

The nets below are constrained by name in the pin file, so each is a net of
its own in ``otfb_top``.

============  ==============  ==========================================================
Net           Frequency       Source
============  ==============  ==========================================================
reference     40 MHz          pin U16 (LRC_GPLL0T_IN)
dsp_clk       80 MHz          DCSC output, selecting the dsp PLL or guard_clk
eth_tx_clk    125 MHz         second EHXPLLL from the reference, CLKOP
eth_tx_clk90  125 MHz, 90°    second EHXPLLL, CLKOS
guard_clk     62 MHz nominal  OSCG, DIV 5
adc_eclk      140 MHz         adc_bit_clk through ECLKSYNCB
adc_sclk      40 MHz          CLKDIVF, DIV 3.5, from adc_eclk
link_clk      100 MHz         pin
eth_rx_clk    125 MHz         rgmii_rxc through a DCCA
============  ==============  ==========================================================

The dsp PLL runs with CLKI_DIV 1, CLKFB_DIV 2 and CLKOP_DIV 8, so its phase
detector compares at 40 MHz and its VCO runs at 640 MHz. It is placed on the
PLL that the reference pin feeds directly (``EHXPLL_LR``, set by a BEL
attribute), so the reference reaches it without fabric routing. The
Ethernet PLL runs with CLKI_DIV 8, CLKFB_DIV 25 and CLKOP_DIV 5: a 5 MHz
phase detector and a 625 MHz VCO. CLKOS uses the same divider with
CLKOS_CPHASE 5 and CLKOS_FPHASE 2 against CLKOP_CPHASE 4, a lag of 1.25 VCO
periods, which is 2 ns or 90° at 125 MHz. Both PLLs use CLKOP feedback. The
reference also clocks a two-bit divider in fabric, which gives the
reference/2 marker for the ADC crossing and the reference/4 toggle for the
guard.

The eth_rx clock passes through a DCCA only so that the pin file can name it.
The ADC clocks belong to the ADC capture (see the ADC section).

Clocks without a timed path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of the constrained clocks clock no path that nextpnr-ecp5 can time, so
the timing report lists them as not timed. nextpnr has no timing arcs for the
I/O logic, models the edge and primary clock networks with zero delay, and
does not time paths to pins. Each of the two is covered by an I/O budget
instead.

============  ===============================  =====================================
Clock         Clocks                           Budget that covers it
============  ===============================  =====================================
adc_eclk      ECLK of the 17 IDDR71B and CLKI  ADC lanes, in the I/O timing section
              of the CLKDIVF
eth_tx_clk90  SCLK of the one ODDRX1F that     RGMII timing budget, transmit, in the
              drives ``rgmii_txc``             Ethernet section
============  ===============================  =====================================

``adc_eclk`` samples each lane in the IDDR71B of its pin, behind the lane's
fixed input delay, and the gearbox hands its word to the fabric on
``adc_sclk``. No fabric flop launches or captures on ``adc_eclk``, so the
only timing on it is the sampling of the lanes at the pins, which the ADC
lane budget in the I/O timing section gives on assumed figures. The fabric side of the
gearboxes is timed on ``adc_sclk``.

``eth_tx_clk90`` clocks only the ODDRX1F of ``rgmii_txc``, whose data inputs
are tied to 1 and 0, and that cell drives only its pad. There is no path from
or to a fabric flop on this clock. What matters is the phase of TXC against
the data that the ODDRX1F cells on ``eth_tx_clk`` send, and the transmit half
of the RGMII budget gives it with 0.5 and 0.1 ns of margin to TskewR, again on
assumed figures.

The timing report accepts exactly these two clocks as not timed. Any other
clock that nextpnr does not report fails the run. The sinks of both nets
were read from the synthesized netlist of commit ba8eb00.

Resets
------

Every domain has one active-high reset, asserted asynchronously and
released synchronously by a three-flop synchronizer (``reset_sync``) in that
domain. The synchronizer starts asserted from its initial flop values, so a
domain is reset at configuration even without a reset source.

==========  ====================================  ==========================================
Domain      Reset sources                         What its reset alone does
==========  ====================================  ==========================================
dsp         dsp PLL LOCK low, guard hold,         timing engine, channels and DAC interface
            RESET_CONTROL bit 0                   restart, settings cleared, drives at
                                                  mid-scale, heartbeat stops so a trip is
                                                  raised, post-mortem contents kept
adc         ADC clock absent (guard),             ADC capture restarts and realigns, the
            RESET_CONTROL bit 1                   ADC crossing resets both pointer sets and
                                                  reports an ADC fault
link        link clock absent (guard),            link receiver restarts, link counters
            RESET_CONTROL bit 2                   clear, no words for a while, so the link
                                                  watchdog may trip
eth_rx      receive clock absent (guard)          received frames are dropped
eth_tx      Ethernet PLL LOCK low                 bridge idle, host accesses in flight are
                                                  abandoned, every register keeps its value
guard       none, power-on only                   not reset in operation, so the trip and
                                                  RF-off survive every other reset
==========  ====================================  ==========================================

The dsp reset is released by one more flop after its synchronizer, on the
clock after a reference strobe. That release flop exists ten times: one
copy for each channel strip, which resets that channel's units, one for the
timing engine, and one for the other shared units (ADC and link crossings,
DAC interface, register file, both stores and heartbeat). Every copy is
preset by the same synchronizer output and cleared by the same strobe on
the same clock, so all ten release on the same dsp clock, exactly as one
flop did. Each copy is a ``(* keep *)`` register, whose flop
``flow/synth.tcl`` keeps apart in synthesis, and ``scripts/check_copies.py``
(run by ``make pack``) requires ten single flip-flops with the same clock,
preset, enable and data. With one release flop for all strips, the reset
net needed 12.08 ns of routing on one seed of the release runs and missed
dsp_clk by 0.27 ns. The timing engine's copy came after seed 1 of commit
f55a809, whose worst dsp path (10.88 ns) spent 10.20 ns on the shared
copy's net to a flop of the timing bundle's fan-out.

The eth_tx synchronizer's last flop exists five times in the same way: one
copy for the bridge, one for the bridge's request engine, one for the
register file and one each for the eth_tx sides of the post-mortem and
snapshot stores. Each copy is preset by the PLL lock and loads the second
flop of the chain, so all five release on the same eth_tx clock, exactly as
the single last flop did, and each unit's reset behaviour at its own port is
unchanged. The request engine's copy came after seed 1 of commit f918a3f
missed eth_tx_clk at 122.3 MHz on the bridge's reset net, 7.5 ns of routing
to a request engine flop. ``reset_sync`` makes the
copies when its ``COPIES`` parameter is above one, as ``(* keep *)``
registers beside a ``(* keep *)`` chain, so that synthesis merges none of
them. ``scripts/check_copies.py`` requires the four named copies as single
flip-flops with the same clock, preset and data, and exactly five flip-flops
with those inputs. It fails on the netlist of commit e52f791, which has no
copies, and on a synthesis of the synchronizer without ``(* keep *)`` on its
chain, where the chain's last flop merged into a copy (3 of 4 flip-flops).
With one last flop, the eth_tx reset net ran from the bridge's region to the
record flops of the snapshot store in the middle of the device, 7.39 ns of
routing on seed 1 of that commit, and missed eth_tx_clk by 0.07 ns.

No port accepts a transfer while the logic behind it is in reset. A host
access to the dsp or guard block while that domain is in reset is answered
at once with error-in-reset (see the register map). The reset sources are
ORed in front of the synchronizer, so a glitch on one of them can only
assert the reset.

What the ports show during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives what you see at the pins and over the host port while one
domain is held in reset and the others run.

==========  ==================================================  ==============================================
Domain      Pins                                                Host port
==========  ==================================================  ==============================================
dsp         every DAC bus holds mid-scale (8192) with its       block 1 answers error-in-reset; blocks 0 and
            select low, the forwarded DAC clocks keep running   2 answer as usual; GUARD_STATUS shows the trip
            on whichever clock the DCSC selects, RF-off high    and, when the guard holds it, the dsp reset;
            once the guard sees the heartbeat stop              the post-mortem store is frozen and can be read
adc         no pin driven; the dsp side receives no samples,    ADC_STATUS and FAULT_PRESENT show the ADC
            so the drives go to mid-scale and RF-off rises      fault, which trips
link        no pin driven; no words reach the timing engine     link counters and LINK_DROPPED read zero;
                                                                the link fault trips after 4 µs
eth_rx      no pin driven; received frames are dropped          no answer to any frame, including ARP and
                                                                echo
eth_tx      RGMII TX_CTL low, TXC follows the Ethernet PLL,     no answer; a request in flight is abandoned
            which may be unlocked                               and every register keeps its value
guard       RF-off high at once (output register preset),       block 2 answers error-in-reset; the trip
            dsp reset asserted at once, DCSC select moved to    count and latched faults restart at their
            the oscillator four guard clocks later              power-on values
==========  ==================================================  ==============================================

The guard domain is reset only at power-on in operation. The testbench can
force its reset alone, and the order above is then the same as after a
reference loss.

The dsp reset and the DCSC select follow the sequence in the protection
section: the guard asserts the dsp reset before it switches to the
oscillator, and switches back to the PLL with the reset still held, after
the reference and the lock have been stable for 100 µs. The dsp domain is
therefore never out of reset while it runs on the oscillator. A guard reset
keeps the same order. It sets the dsp hold asynchronously, and the select
follows four guard clocks later through flops that have no reset and start
on the oscillator at configuration.

Clock crossings
---------------

Every signal that leaves its clock domain is listed here. A two-flop
synchronizer has no reset unless the table says so.

================  ================  ====================================  =============================================
From              To                Signals                               Method
================  ================  ====================================  =============================================
adc_sclk          dsp               ADC sample words                      asynchronous FIFO of 8 words with Gray
                                                                          pointers, see the ADC section
link_clk          dsp               accepted link words, link counters    asynchronous FIFO with Gray pointers, counters
                                                                          as in the link section
tag pin           dsp               tag                                   two flops and an edge detector in the timing
                                                                          engine
reference         guard             reference/4 toggle                    two flops and an edge watchdog
dsp               guard             heartbeat, accepted-word toggle       two flops and an edge watchdog
dsp               guard             tag fault, ADC fault                  two flops, reset to faulty
adc_sclk,         guard             clock monitor toggles                 two flops and an edge watchdog
link_clk, eth_rx
PLL LOCK          guard, dsp        lock level                            two flops into guard; asynchronous assertion
                                                                          of the dsp reset
guard             dsp               trip                                  two flops in the DAC interface and in the
                                                                          post-mortem store, reset to tripped
guard             dsp               dsp hold, RESET_CONTROL bit 0         asynchronous assertion, synchronous release by
                                                                          the dsp reset synchronizer
guard             dsp clock         DCSC select                           direct; switched only while the dsp reset is
                                                                          held
guard             adc, link,        clock lost, RESET_CONTROL bits 1, 2   asynchronous assertion, synchronous release
                  eth_rx
eth_tx            dsp, guard        register request                      request toggle with the bundle (write,
                                                                          address, data) held stable
dsp, guard        eth_tx            register acknowledge                  acknowledge toggle and executed bit through
                                                                          three flops each, response bundle held stable
dsp, guard        eth_tx            receiver reset                        three flops, sampled as a level
eth_rx            eth_tx            received frames                       asynchronous FIFO in one EBR (bridge)
dsp               eth_tx            post-mortem contents, freeze state    EBRs with independent port clocks, read only
                                                                          while frozen, freeze handshake
================  ================  ====================================  =============================================

Register handshake
~~~~~~~~~~~~~~~~~~

The crossing to the dsp and to the guard block is one module,
``host_crossing``, used twice. The sender owns a request toggle and a bundle,
the receiver owns an acknowledge toggle, an executed bit and a response
bundle.

* The sender issues an access by loading the bundle and flipping the request
  toggle on the same clock. It never does so while it sees the receiver's
  reset, and answers error-in-reset instead.
* When its synchronized request differs from its acknowledge, the receiver
  copies the bundle into its own flops. On the next clock it runs the access
  from the copy, copies the request into the acknowledge, sets the executed
  bit and loads the response bundle. The copy keeps every path from the
  sender's bundle to a single flop.
* The dsp block runs the access one dsp clock later (``ACCESS_DELAY`` of
  1), because its settings sit in every channel's strip. On the clock after
  the copy the register file loads, in each strip, the field that the
  address picks and that strip's write selects, and centrally the timing or
  status word and the status code. On the next clock the channel select
  feeds the response bundle, and the write, the acknowledge and the executed
  bit come on that same edge. The copy is held until the acknowledge, so
  every path is a single-clock path. A receiver reset in the extra clock
  cancels the access like one in the clock before it.
* The sender waits until the synchronized acknowledge equals its request,
  waits one more clock, and then takes the response bundle and the
  synchronized executed bit. The extra clock covers a one-clock skew between
  the two synchronizers. An acknowledge without the executed bit is answered
  error-not-executed.
* While an access is in flight, a receiver reset seen by the sender ends the
  access at once with error-in-reset.
* A receiver reset clears the acknowledge and the executed bit. On its first
  clock out of reset the receiver loads the acknowledge from its
  synchronized request and runs nothing, so a request held across the reset
  is never run, and never run twice.
* The request toggle and the bundle have no reset at all. A sender reset
  therefore cannot flip the toggle or disturb a bundle that the receiver may
  be reading, and a held request is never run twice. After its reset the
  sender accepts no new access until the acknowledge equals its request.
* The sender's synchronizers have no reset, so on its first clock out of
  reset the sender already sees the receiver's true state and can accept an
  access.
* The sender's ``ready`` is a flop. It is loaded from the state that the
  sender will have on the next clock (the pending flag after this clock's
  accept, the request toggle after its flip, and the second flops of the
  acknowledge and receiver-reset synchronizers), so it equals
  ``!pending && (aligned || rx_in_reset)`` on every clock outside the
  sender's reset. The third synchronizer flop makes this possible without
  feeding logic from a first flop. The register file's issue logic then
  starts at flops, where it started at the synchronizers before and, through
  the accept enable of the 49 bundle flops, made the worst eth_tx path of
  two seeds in the release runs. The unit test compares the flop with its
  combinational form on every sender clock.
* The sender's own reset is left out of ``ready`` and of its accept logic,
  because in the image it comes from a flop of the eth_tx reset synchronizer
  that may sit far from the register file. The flops that accept controls are held by that reset, except
  the request toggle and the bundle. You must therefore hold ``start`` low
  while ``tx_rst`` is high. The register file drives ``start`` from its
  request slice, whose held flag is cleared by the eth_tx reset, and its unit
  test checks that no start reaches either handshake during that reset.

An access offered in the first three or four eth_tx clocks after a receiver
reset ends can still be answered error-in-reset, because the sender sees the
end of the reset through three flops. The unit test retries such an access and
requires success within four tries.

Routed-delay bounds
~~~~~~~~~~~~~~~~~~~

For every pair of domains, the longest routed path from a flop in one to a
flop in the other must be shorter than the shorter of the two clock
periods. This one rule covers every crossing in the table. A Gray pointer
then changes by at most one bit within any capture window. A bundle reaches
its receiver before the synchronized toggle does, because the toggle needs
at least one receiver clock to pass two flops. The response bundle of the
register handshake is taken at least three eth_tx clocks after it was loaded.
A synchronizer's first flop gets the rest of its period to resolve.

=======================  =========
Domain pair              Bound
=======================  =========
with eth_tx or eth_rx    8.0 ns
with link_clk            10.0 ns
dsp and guard            12.5 ns
dsp and adc_sclk         12.5 ns
guard and adc_sclk       13.9 ns
guard and reference      13.9 ns
=======================  =========

The guard period is taken at the constraint of 72 MHz. Paths into
asynchronous reset pins are listed but not bounded, because those resets
are asserted asynchronously by design. ``scripts/timing_report.py`` reads the
"Max delay" lines that nextpnr-ecp5 prints for each pair of clock domains
after routing, checks each against this table, and fails the run on any
pair over its bound or between clocks it does not know. That check sees
only the longest path of each pair. The path-by-path list, with tighter
bounds where a single path needs one, is ``constraints/crossings.tsv``, and
``scripts/crossing_report.py`` checks it against the routed design.

Routed delays
~~~~~~~~~~~~~

``scripts/crossing_report.py`` traces every path between two clock domains
in the routed design through the SDF that nextpnr writes, assigns it to its
row of ``constraints/crossings.tsv`` and checks its worst delay against the
row's bound. A bound of none marks a reset, a clock select or a memory,
whose timing the synchronizer or the handshake makes safe at any delay. The
table is the committed seed 3 of the release 2.3 run (commit fa0c740,
BUILD_ID 583b99ba), written from that seed's report by
``scripts/crossing_table.py``: all 953 paths are listed and within their
bounds. Seeds 1 and 4 of the same run also pass, with 953 paths each. Seed
2 missed eth_tx_clk, so its crossings were not reported.

=========================  ==========  ==========  ======  =====  =======  ========
Crossing                   From        To          Method  Paths  Worst    Bound
=========================  ==========  ==========  ======  =====  =======  ========
adc_write_pointer          adc_sclk    dsp_clk     gray    4      1.11 ns  12.50 ns
adc_samples                adc_sclk    dsp_clk     memory  112    0.30 ns  12.50 ns
adc_ready                  adc_sclk    dsp_clk     sync    1      1.11 ns  12.50 ns
adc_slips                  adc_sclk    dsp_clk     bundle  4      1.36 ns  12.50 ns
adc_request                dsp_clk     adc_sclk    reset   9      1.95 ns  12.50 ns
reference_marker           reference   dsp_clk     sync    1      1.18 ns  5.00 ns
link_write_pointer         link_clk    dsp_clk     gray    3      1.12 ns  10.00 ns
link_read_pointer          dsp_clk     link_clk    gray    3      0.93 ns  10.00 ns
link_counters              link_clk    dsp_clk     gray    80     1.64 ns  10.00 ns
link_words                 link_clk    dsp_clk     memory  88     5.21 ns  10.00 ns
link_reset_read            link_clk    dsp_clk     reset   2      5.10 ns  none
link_reset_write           dsp_clk     link_clk    reset   2      3.18 ns  none
tag                        async       dsp_clk     sync    1      2.57 ns  12.50 ns
reference_toggle           reference   guard_clk   sync    1      1.18 ns  13.80 ns
heartbeat                  dsp_clk     guard_clk   sync    1      1.13 ns  12.50 ns
word_toggle                dsp_clk     guard_clk   sync    1      0.97 ns  12.50 ns
adc_clock_toggle           adc_sclk    guard_clk   sync    1      1.64 ns  13.80 ns
link_clock_toggle          link_clk    guard_clk   sync    1      0.92 ns  10.00 ns
eth_rx_clock_toggle        eth_rx_clk  guard_clk   sync    1      1.15 ns  8.00 ns
tag_fault                  dsp_clk     guard_clk   sync    1      1.19 ns  12.50 ns
harmonic_fault             dsp_clk     guard_clk   sync    1      1.41 ns  12.50 ns
adc_fault                  dsp_clk     guard_clk   sync    1      1.14 ns  12.50 ns
pll_lock_guard             async       guard_clk   sync    1      7.43 ns  13.80 ns
trip                       guard_clk   dsp_clk     sync    1      0.94 ns  12.50 ns
dsp_reset                  guard_clk   dsp_clk     reset   6      2.08 ns  none
pll_lock_dsp               async       dsp_clk     reset   3      7.57 ns  none
clock_select               guard_clk   dsp_clk     select  1      3.98 ns  none
adc_reset                  guard_clk   adc_sclk    reset   27     4.73 ns  none
link_reset                 guard_clk   link_clk    reset   27     3.64 ns  none
eth_rx_reset               guard_clk   eth_rx_clk  reset   24     4.43 ns  none
eth_tx_reset               async       eth_tx_clk  reset   7      6.04 ns  none
dsp_request                eth_tx_clk  dsp_clk     sync    1      1.16 ns  8.00 ns
dsp_bundle                 eth_tx_clk  dsp_clk     bundle  49     1.79 ns  8.00 ns
dsp_acknowledge            dsp_clk     eth_tx_clk  sync    2      1.35 ns  8.00 ns
dsp_receiver_reset         dsp_clk     eth_tx_clk  sync    1      5.98 ns  8.00 ns
dsp_response               dsp_clk     eth_tx_clk  bundle  35     3.15 ns  8.00 ns
guard_request              eth_tx_clk  guard_clk   sync    1      0.97 ns  8.00 ns
guard_bundle               eth_tx_clk  guard_clk   bundle  33     1.40 ns  8.00 ns
guard_acknowledge          guard_clk   eth_tx_clk  sync    2      1.12 ns  8.00 ns
guard_receiver_reset       guard_clk   eth_tx_clk  sync    1      4.65 ns  8.00 ns
guard_response             guard_clk   eth_tx_clk  bundle  19     1.77 ns  8.00 ns
frame_commit               eth_rx_clk  eth_tx_clk  bundle  12     2.53 ns  8.00 ns
frame_commit_toggle        eth_rx_clk  eth_tx_clk  sync    1      1.40 ns  8.00 ns
frame_commit_acknowledge   eth_tx_clk  eth_rx_clk  sync    1      1.16 ns  8.00 ns
frame_release              eth_tx_clk  eth_rx_clk  bundle  12     1.78 ns  8.00 ns
frame_release_toggle       eth_tx_clk  eth_rx_clk  sync    1      1.42 ns  8.00 ns
frame_release_acknowledge  eth_rx_clk  eth_tx_clk  sync    1      1.31 ns  8.00 ns
frame_memory               eth_rx_clk  eth_tx_clk  memory  1      n/a      none
bridge_receive_reset       eth_tx_clk  eth_rx_clk  reset   2      4.27 ns  none
bridge_fifo_reset          eth_rx_clk  eth_tx_clk  reset   2      5.28 ns  none
capture_hold               dsp_clk     eth_tx_clk  sync    1      0.91 ns  8.00 ns
capture_acknowledge        eth_tx_clk  dsp_clk     sync    1      0.92 ns  8.00 ns
capture_record             dsp_clk     eth_tx_clk  bundle  74     4.06 ns  8.00 ns
capture_memory             dsp_clk     eth_tx_clk  memory  96     n/a      none
snapshot_hold              dsp_clk     eth_tx_clk  sync    1      1.13 ns  8.00 ns
snapshot_acknowledge       eth_tx_clk  dsp_clk     sync    1      0.97 ns  8.00 ns
snapshot_record            dsp_clk     eth_tx_clk  bundle  170    3.65 ns  8.00 ns
snapshot_memory            dsp_clk     eth_tx_clk  memory  16     n/a      none
=========================  ==========  ==========  ======  =====  =======  ========


nextpnr-ecp5 support
--------------------

A small test design run with the installed nextpnr-ecp5 (0.11.1) showed that
it packs and places DCSC, OSCG, EHXPLLL, ECLKSYNCB, CLKDIVF, IDDR71B and
ODDRX1F, that it derives the PLL output constraints from the input
constraint, and that it times dsp_clk on the DCSC output as a clock of its
own. It reports hold violations only when there are some, so the report
script counts hold violations from the log and reads their absence as none.

What was run
------------

The clock and reset block, the guard and the DAC interface run together in
``tb/unit/guard/run`` with the project's models of the PLL, the oscillator
and the DCSC (see the protection section), and the register handshake in
``tb/unit/host_crossing/run`` (see the register map). The whole image was
synthesized with ``flow/synth.tcl`` and packed for the device with
``flow/pnr.sh pack``, which places the DCSC, both PLLs, the OSCG, the ADC
edge clocking, every DAC and RGMII I/O register, the two link input
registers and the RF-off register. Placement with the
static placer completes. The post-placement estimate of the first runs was
68 to 71 MHz for dsp_clk and 94 to 104 MHz for eth_tx_clk, short of 80 and
125 MHz. The default router (router1) did not converge within an hour on
this design, so the flow uses router2. No routed result with every clock
met exists yet, so the routed-delay bounds above have not yet been checked
on the image.

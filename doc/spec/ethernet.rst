Ethernet bridge
===============

The host reaches the registers and the post-mortem store over gigabit
Ethernet. The PHY on the top side connects through RGMII, and the bridge
answers three kinds of frame: ARP requests for its IPv4 address, ICMP echo
requests, and UDP datagrams to port 20308, which carry the request protocol
of the host protocol section. Everything else is dropped without an answer.

The module ``host_bridge`` holds the whole bridge. It works in two clock
domains, and one DP16KD carries the received frames from one to the other.

* In the eth_rx domain (``eth_rx_clk``, the PHY's 125 MHz receive clock),
  ``bridge_receive`` turns the RGMII byte pairs into frames, checks the FCS,
  the destination address and the length, and writes every good frame into
  the receive FIFO (``bridge_fifo``).
* In the eth_tx domain (``eth_tx_clk``, 125 MHz from the second PLL),
  ``bridge_parse`` reads each frame twice. The first pass checks every header
  and checksum. The second pass hands the payload of an accepted frame to the
  request engine ``bridge_request`` or to the transmitter. ``bridge_capture``
  sits between the request engine and the register file and serves the
  post-mortem store. ``bridge_transmit`` builds the reply frames and drives
  the RGMII transmit registers.

The RGMII I/O cells are instantiated in ``otfb_top``. Each data and control
line goes through an IDDRX1F on ``eth_rx_clk`` or an ODDRX1F on
``eth_tx_clk``, and ``rgmii_txc`` comes from an ODDRX1F on ``eth_tx_clk90``
with D0 = 1 and D1 = 0, so that its edges fall in the middle of the data.
The bridge only handles 1000 Mb/s. At 10 or 100 Mb/s every frame fails the
FCS check and is dropped.

Ports
-----

==============================  ===  =====  ==============================================
Port                            Dir  Width  Description
==============================  ===  =====  ==============================================
``eth_rx_clk``                  in   1      receive clock from ``rgmii_rxc`` through a DCCA
``eth_rx_rst``                  in   1      eth_rx reset, released on ``eth_rx_clk``
``rx_data_rise``                in   4      IDDRX1F Q0 of ``rgmii_rxd``, low nibble
``rx_data_fall``                in   4      IDDRX1F Q1 of ``rgmii_rxd``, high nibble
``rx_ctl_rise``                 in   1      IDDRX1F Q0 of ``rgmii_rx_ctl``, RX_DV
``rx_ctl_fall``                 in   1      IDDRX1F Q1 of ``rgmii_rx_ctl``, RX_DV xor RX_ER
``eth_tx_clk``                  in   1      transmit clock, PLL output at 0 degrees
``eth_tx_rst``                  in   1      eth_tx reset, released on ``eth_tx_clk``
``tx_data_rise``                out  4      ODDRX1F D0 of ``rgmii_txd``, low nibble
``tx_data_fall``                out  4      ODDRX1F D1 of ``rgmii_txd``, high nibble
``tx_ctl_rise``                 out  1      ODDRX1F D0 of ``rgmii_tx_ctl``, TX_EN
``tx_ctl_fall``                 out  1      ODDRX1F D1 of ``rgmii_tx_ctl``, TX_EN xor TX_ER
``mdc``                         out  1      held low
``mdio_out``                    out  1      held low
``mdio_drive``                  out  1      held low, so ``mdio`` is released
``mdio_in``                     in   1      not used
``phy_reset_n``                 out  1      PHY reset, low from configuration, see below
``request_*``                   out         register request port of the register map
``response_*``                  in          its answer
``capture_read_enable``         out  1      read of the post-mortem store
``capture_read_channel``        out  3      channel of the read
``capture_read_address``        out  13     word of the read, 0 to 6143
``capture_read_valid``          in   1      answer of the store
``capture_read_error``          in   1      the store was not frozen
``capture_read_data``           in   36     I in bits 35:18, Q in bits 17:0
``capture_frozen``              in   1      store frozen and readable
``capture_frozen_pointer``      in   13     record of the store at the freeze
``capture_frozen_index``        in   9      record of the store at the freeze
``capture_frozen_labelled``     in   13     record of the store at the freeze
``capture_frozen_harmonic``     in   7      record of the store at the freeze
``capture_frozen_turn``         in   16     record of the store at the freeze
``capture_frozen_switch_turn``  in   16     record of the store at the freeze
==============================  ===  =====  ==============================================

Every port after ``eth_tx_rst`` is in the eth_tx domain. The request port
has the names, widths and handshake of the register map section.

======================  ===================  ===========================================
Parameter               Default              Meaning
======================  ===================  ===========================================
``MAC_ADDRESS``         02:4F:54:46:42:01    own MAC address, locally administered
``IP_ADDRESS``          192.168.10.10        own IPv4 address
``PHY_RESET_CLOCKS``    2,097,152            eth_tx clocks of PHY reset after start-up
======================  ===================  ===========================================

``otfb_top`` uses the defaults. A board that needs other addresses gets them
by overriding the parameters at the instance and building again.

Receiving frames
----------------

``bridge_receive`` registers the IDDRX1F pair once and forms one byte per
clock, ``{rx_data_fall, rx_data_rise}``, with RX_DV from ``rx_ctl_rise`` and
RX_ER as ``rx_ctl_rise xor rx_ctl_fall``. While RX_DV is high it skips any
number of 0x55 bytes and starts a frame at the first 0xD5. Any other byte
before the SFD discards the frame. A frame ends on the first clock with
RX_DV low.

The CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320, initial value
0xFFFFFFFF) runs over every byte after the SFD, the FCS included. A good
frame leaves the register at 0xDEBB20E3. The receiver holds each byte back
by four clocks before it writes it, so the four FCS bytes never reach the
FIFO.

The bytes of a frame are written into the FIFO as they arrive, but the frame
is published to the eth_tx side only when all of the following hold at its
end. Otherwise it is dropped, and the next frame overwrites its bytes.

* the CRC register ends at 0xDEBB20E3,
* its destination MAC is ``MAC_ADDRESS`` or FF:FF:FF:FF:FF:FF,
* it is 64 to 1518 bytes long with its FCS,
* RX_ER was never set while RX_DV was high,
* it fitted in the FIFO's free space when each byte arrived.

Receive FIFO
------------

``bridge_fifo`` is one DP16KD of 2048 × 9 bits, written on ``eth_rx_clk``
and read on ``eth_tx_clk``. Each frame takes L + 2 words, where L is its
length without the FCS (60 to 1514): one word with bits 10:8 of L, one with
bits 7:0, then the L bytes from the destination MAC on. Pointers are 12 bits
wide and wrap over 4096, so that a full FIFO and an empty one differ.

The writer writes the two length words after the frame has ended and
publishes the new end pointer one clock after the second word is in memory.
The reader frees a frame by moving its own start pointer past it. Both
pointers cross with ``bridge_handoff``: the sender holds the value in a
register, toggles a request, and changes the value only after the toggle has
come back acknowledged. The receiver takes the value when the request,
synchronized by two flops, differs from its acknowledge. A handoff takes 3
or 4 receiving clocks, and a new frame can end at most once every 72 clocks,
so the handoff never falls behind.

A frame of the largest size takes 1516 of the 2048 words, so the FIFO holds
one largest frame, or 33 frames of the smallest size. While the eth_tx side
is busy with a long request, back-to-back frames from the host fill the FIFO,
and a frame that does not fit is dropped. The host protocol recovers by
retransmission.

Handling frames
---------------

``bridge_parse`` waits until the published end pointer differs from its
start pointer, reads the two length words, and then reads the L bytes of the
frame at one byte per clock (the scan). During the scan it keeps the first
42 bytes, and it sums, as ones' complement words, the IPv4 header, the
source and destination addresses, and the ICMP message or UDP segment up to
the length that its header gives. Four clocks after the scan it decides on
the frame in this order.

1. ARP. EtherType 0x0806, hardware type 1, protocol type 0x0800, lengths 6
   and 4, operation 1 (request) and a target protocol address equal to
   ``IP_ADDRESS``. The bridge answers with an ARP reply.
2. IPv4. EtherType 0x0800, version 4 and header length 5 (byte 0x45), total
   length from 28 up to L − 14, MF clear and fragment offset 0, destination
   equal to ``IP_ADDRESS``, and a header checksum that sums to 0xFFFF.
   Anything else is dropped here, which drops IP options, fragments and
   broadcast or multicast addresses.
3. ICMP echo. Protocol 1, type 8, code 0 and an ICMP checksum over the whole
   message that sums to 0xFFFF. The bridge answers with an echo reply.
4. UDP request. Protocol 17, destination port 20308, a UDP length from 9 up
   to the IPv4 payload length, and either a checksum field of zero or a
   checksum over the pseudo header and the segment that sums to 0xFFFF. The
   payload of UDP length − 8 bytes goes to the request engine.
5. Every other frame is dropped, including VLAN-tagged frames, ARP replies,
   other ICMP types, other ports and UDP datagrams without payload.

Bytes after the IPv4 total length (Ethernet padding) are ignored. An echo
request carries up to 1472 data bytes, the most that fits an unfragmented
1500-byte packet and a 1518-byte frame. A UDP payload up to 1472 bytes is
handed on, and the request engine rejects a payload longer than 520 bytes
as malformed, with a reply.

For an accepted echo request or UDP request, the parser reads the frame a
second time from byte 42 and hands the payload on at one byte per clock. A
UDP payload goes to the request engine with ``in_start`` on its first byte
and ``in_end`` on its last, through a register slice. The frame's source
MAC, source IPv4 address and source UDP port go into a queue of four entries
one clock after the last byte, and the transmitter takes the oldest entry
for the next reply of the request engine. The engine answers every datagram
in order and holds at most three, and the parser waits with a new datagram
while the queue is full. A frame is freed after its second pass, or after the
first one when it is dropped.

Sending frames
--------------

``bridge_transmit`` sends one frame at a time. When it is idle and 12 byte
times have passed since the last frame, it takes a waiting ARP reply first,
then a waiting echo reply, then a reply of the request engine. A frame is the
preamble of seven 0x55 bytes and 0xD5, the header, the payload, zero padding
up to 60 bytes, and the FCS, least significant byte first. Every frame that
the bridge sends has these fields.

=====================  =======================================================
Field                  Value
=====================  =======================================================
destination MAC        sender hardware address of the ARP request, or the
                       source MAC of the echo or UDP request
source MAC             ``MAC_ADDRESS``
IPv4 header            0x45, TOS 0, total length, identification 0, flags DF
                       (0x4000), TTL 64, protocol, header checksum, source
                       ``IP_ADDRESS``, destination the request's source
ICMP                   type 0, code 0, checksum over the whole reply,
                       identifier, sequence and data of the request
UDP                    source port 20308, destination port the request's
                       source port, length 8 + reply length, checksum 0
ARP                    hardware type 1, protocol type 0x0800, lengths 6 and 4,
                       operation 2, sender ``MAC_ADDRESS`` and ``IP_ADDRESS``,
                       target the request's sender addresses
=====================  =======================================================

A UDP checksum of zero means that none was computed, which IPv4 allows. The
reply payload leaves the request engine one byte per clock and is sent as it
comes, so its checksum could only be known after the header has gone.

The echo data comes straight from the receive FIFO. The parser starts the
second pass when the transmitter takes the job, and the 50 bytes of preamble
and header give the reader time to fill its buffer. Should the data or the
reply of the request engine stop before the frame is complete (only a reset
can do that), the frame goes out to its full length with TX_ER set on the
missing bytes and on the FCS, and with the FCS not inverted, so that no
receiver takes it as good. Reply bytes that have no frame are drained.

``rgmii_txd`` must be known from the third rising edge of ``eth_tx_clk``
after configuration on, through every later reset: the frame's nibbles while
TX_EN is high and zero between frames. The Ethernet PLL starts
``eth_tx_clk`` before it locks, about 1.2 µs after configuration in the
model. Before that edge the pins hold the configuration value of their I/O
registers (zero) in the device, and in a four-state simulation they are
unknown, because the transmitter's output flops have no initial value and
take their reset only on the first clock edge.

The first reply began 93 ``eth_rx_clk`` clocks (0.74 µs) after the last byte
of a 60-byte ARP request or of an echo request without data, and 113 clocks
(0.90 µs) after a resync datagram, in the unit test with a register latency
of 2 clocks. A longer frame adds its length once for the scan, and a UDP or
echo payload adds its length again for the second pass.

.. The interface document includes the capture access section from here.

Capture access
--------------

``bridge_capture`` takes every access of the request engine into a register
first and decodes it on the next clock. Blocks 8 to 12 are answered here and
never reach the register file. Every other block is passed on unchanged two
clocks later, and its answer is registered once on its way back, so each
access to the register file takes three clocks more than the register map
states.

The bridge copies both records, with their frozen flags, into flops of its
own on every clock, and the decode reads flops only. On the clock after it
takes an access it reads the addressed register of block 8 from these
copies into a flop, so a read of block 8 answers as before. Block 12 has ten
record registers, whose select is too deep to follow the long net from the
address register in the same clock, so the field number is copied into a
flop beside the record copies first and a record read of block 12 answers
one clock later than before. The copies trail the stores by one clock, the
frozen flags with them. The answer of a window read is registered in the
same way, with its half of the word already picked, so a window read is
answered one clock after the store's read port answers it, also one clock
later than before.

==============  ==================  ======  =====  =============================================
Address         Name                Access  Reset  Contents
==============  ==================  ======  =====  =============================================
0x8000          CAPTURE_STATUS      R       0      [0] store frozen and readable
0x8001          CAPTURE_POINTER     R       0      [12:0] frozen pointer of the store
0x8002          CAPTURE_INDEX       R       0      [8:0] frozen grid index of the store
0x8003          CAPTURE_LABELLED    R       0      [12:0] frozen label count of the store
0x8004          CAPTURE_CHANNEL     RW      0      [2:0] channel that the window reads
0x8005          CAPTURE_HARMONIC    R       0      [6:0] frozen harmonic number H
0x8006          CAPTURE_TURN        R       0      [15:0] frozen turn count N of the newest
                                                   stored turn start
0x8007          CAPTURE_SWITCH      R       0      [15:0] frozen turn count S of the last
                                                   switch
0x9000 + 2·w    CAPTURE_I           R       --     [31:0] I of word w, sign-extended from 18 bits
0x9001 + 2·w    CAPTURE_Q           R       --     [31:0] Q of word w, sign-extended from 18 bits
0xC000          SNAPSHOT_STATUS     R       0      [0] snapshot frozen and readable
0xC001          SNAPSHOT_POINTER    R       0      [9:0] ``pointer``
0xC002          SNAPSHOT_INDEX      R       0      [8:0] ``first_index``
0xC003          SNAPSHOT_LABELLED   R       0      [10:0] ``labelled``
0xC004          SNAPSHOT_TURN       R       0      [15:0] ``first_turn``
0xC005          SNAPSHOT_EVENT      R       0      [15:0] ``event_turn``, [20:16] ``turns``,
                                                   [25:24] ``trigger``, [28] ``lock_good``
0xC006          SNAPSHOT_HARMONIC   R       0      [6:0] ``harmonic_before``,
                                                   [14:8] ``harmonic_after``
0xC007          SNAPSHOT_FREQUENCY  R       0      [29:0] ``frequency``
0xC008          SNAPSHOT_ERROR      R       0      [31:0] ``lock_error``, 2⁻²⁴ clocks
0xC009          SNAPSHOT_TRIM       R       0      [31:0] ``trim``, 2⁻³² clocks, sign-extended
0xC800 + 2·w    SNAPSHOT_I          R       --     [31:0] I of snapshot word w, sign-extended
0xC801 + 2·w    SNAPSHOT_Q          R       --     [31:0] Q of snapshot word w, sign-extended
==============  ==================  ======  =====  =============================================

CAPTURE_CHANNEL selects the channel of both windows. The snapshot word w
runs from 0 to 1023, and the record fields are those of the switch snapshot
section. A read of the snapshot window while the snapshot is not frozen
answers error-refused with zero data. Every other address of block 12, and a
write to any address of block 12, answers error-bad-address.

The word w runs from 0 to 6143, so the window ends at 0xBFFF. The meaning of
the record and of the word order is given in the post-mortem section. A write
to any address of blocks 8 to 11 other than CAPTURE_CHANNEL, and any other
address of block 8, answers error-bad-address and changes nothing. A window
read while the store is not frozen answers error-refused with zero data.
CAPTURE_CHANNEL is cleared by an eth_tx reset, so a request that reads the
window must write it first, which also keeps the request safe to repeat.

.. The interface document includes the capture access section up to here.

Resets
------

A reset of either Ethernet domain resets both sides of the receive FIFO,
each released in its own domain: ``reset_sync`` instances take the OR of
``eth_rx_rst`` and ``eth_tx_rst``, one on each clock. The parser sees the
FIFO's read-side reset through two flops and is cleared synchronously, so
that its outputs to the request engine never change on an asynchronous edge.
Within those two clocks the parser can at most begin the length words of a
frame, because a second pass starts only after a whole scan.

================  ==========================================================================
Reset             What it does
================  ==========================================================================
eth_rx alone      The receiver and the FIFO are cleared, and frames in flight or queued
                  are lost. A payload that the parser was handing to the request engine
                  stops without ``in_end``, and the engine drops it at the next
                  ``in_start``, so it never runs and gets no reply. A waiting ARP or echo
                  job is dropped, and an echo reply on the wire ends as a bad frame. The
                  request engine, the source queue and the replies already queued go on.
eth_tx alone      Every eth_tx register is reset: the request engine draws a new session
                  and loses its queued datagrams, the source queue and CAPTURE_CHANNEL
                  are cleared, and a frame being sent stops at once, so the PHY sees
                  TX_EN fall and sends a short frame with a bad FCS. The receiver and the
                  FIFO are reset as well, so frames that were on their way are lost.
                  ``phy_reset_n`` stays high.
================  ==========================================================================

No frame is taken while the receiver is in reset, and the request engine
takes no byte for two clocks after its reset. A frame that starts on the
first clock after either reset ends is received: the receiver leaves its
reset two clocks later, inside the preamble, and still finds the SFD.

PHY management
--------------

The management interface is idle. ``mdc`` is held low and ``mdio`` is
released, so the PHY runs on its strap settings. ``phy_reset_n`` is low from
configuration until ``PHY_RESET_CLOCKS`` + 2 eth_tx clocks after the first
release of the eth_tx reset, 16.8 ms with the default, and then stays high
whatever later resets do. The PHY's reset is assumed to need at least 10 ms.
The counter starts from its configuration value and has no reset, and it
counts only while a registered copy of the eth_tx reset is low.

Clock crossings
---------------

=================  ===========================  ================================================
From               To                           Method
=================  ===========================  ================================================
eth_rx             eth_tx                       published end pointer, 12 bits, bundled data
                                                with a request toggle through two flops
eth_tx             eth_rx                       freed pointer, 12 bits, the same handoff
eth_rx             eth_tx                       frame bytes in the DP16KD, read only after
                                                their end pointer has crossed
eth_rx reset       eth_tx                       ``reset_sync`` on ``eth_tx_clk``, then two flops
                                                to the parser
eth_tx reset       eth_rx                       ``reset_sync`` on ``eth_rx_clk``
=================  ===========================  ================================================

A bundled value is stable from one clock before its toggle until the
acknowledge returns, and it is sampled two receiving clocks after the toggle
at the earliest. The routed delay of every bit of ``held`` in both
``bridge_handoff`` instances must therefore stay below one period, 8 ns,
which leaves one period of margin against the toggle's own path.

RGMII timing budget
-------------------

nextpnr does not time paths to and from pins, so this budget rests on
assumed figures, each marked. The board measurement of the data window at
the IDDRX1F and of the TXC phase at the PHY is still to be done.

Receive. The IDDRX1F cells are clocked from ``rgmii_rxc`` through its PCLK
input, the DCCA and the primary clock network, while the data pins reach
their IDDRX1F directly. The clock therefore arrives later than the data by an
insertion delay Δ, and this delay, not a delay line, places the sampling
point in the data window. The PHY must send RXC and the data edge-aligned
(RGMII 1.3 timing, internal RX clock delay off). With the internal delay on,
the hold margin below would be about −1.7 ns.

=================================================  =================  ============
Item                                               Value              Source
=================================================  =================  ============
half period of RXC, 45 % duty at 125 MHz           3.6 ns             RGMII
data-to-clock skew at the PHY, TskewT              ±0.5 ns            RGMII
board skew between RXC and RXD                     ±0.1 ns            assumed
clock insertion delay less data delay, Δ           1.5 to 2.5 ns      assumed
IDDRX1F setup and hold                             0.3 ns and 0.3 ns  assumed
setup margin, Δmin − 0.5 − 0.1 − 0.3               0.6 ns
hold margin, 3.6 − 0.5 − 0.1 − Δmax − 0.3          0.2 ns
=================================================  =================  ============

Transmit. TXD and TX_CTL change on the edges of ``eth_tx_clk``, and TXC is
driven from ``eth_tx_clk90``, so TXC follows the data by a quarter period,
2.0 ns. The PHY must take TXC as it comes (internal TX clock delay off),
which makes this the external-delay case of RGMII with its required skew at
the receiver, TskewR, of 1.0 to 2.6 ns.

=================================================  =================  ============
Item                                               Value              Source
=================================================  =================  ============
TXC delay from the 90 degree PLL output            2.0 ns             design
PLL phase error between the two outputs            ±0.1 ns            assumed
skew between ODDRX1F outputs in bank 0             ±0.3 ns            assumed
board skew between TXC and TXD                     ±0.1 ns            assumed
skew at the PHY                                    1.5 to 2.5 ns
margin to TskewR of 1.0 to 2.6 ns                  0.5 ns and 0.1 ns
=================================================  =================  ============

The 0.1 ns transmit margin is small. If the board measurement shows less, the
PLL phase of ``eth_tx_clk90`` can be reduced without any change here.

Resources and timing
--------------------

Synthesized and placed alone (``yosys -p "read_slang rtl/bridge_pkg.sv
rtl/reset_sync.sv rtl/bit_sync.sv rtl/bridge_*.sv rtl/host_bridge.sv --top
host_bridge; synth_ecp5 -top host_bridge -json host_bridge.json"``, then
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167
--json host_bridge.json --placer static --seed N``), the bridge with its
request engine uses the resources below. The clock target of 167 MHz is
125 MHz with a third of margin.

=====================  ======  =================================================
Item                   Used    Notes
=====================  ======  =================================================
TRELLIS_COMB           3405    LUT4 and carry cells, 870 of them in the request
                               engine by the host protocol section's figure
TRELLIS_FF             2519
TRELLIS_RAMW           41      LUT RAM of the source queue and the engine
DP16KD                 4       receive FIFO 1, request engine 3
=====================  ======  =================================================

====  ==========  ==========
Seed  eth_rx_clk  eth_tx_clk
====  ==========  ==========
1     209.0 MHz   179.6 MHz
2     216.8 MHz   176.4 MHz
3     220.9 MHz   177.6 MHz
====  ==========  ==========

The bridge is 13.5 % above the 3,000 LUTs that the requirements estimate
for it. Both domains meet 167 MHz on every seed. The eth_tx critical path on
each seed runs from a block RAM output straight into a fabric register (the
receive FIFO into the parser's skid buffer on seeds 1 and 3, the cached
reply table into the engine's entry register on seed 2). The block RAM
alone takes 4.26 ns from its clock to its output, because Yosys does not use
its output register, so these paths leave about 1.3 ns for routing at
167 MHz. At the required 125 MHz all three seeds leave more than 2.3 ns of
slack.

Verification
------------

``tb/unit/host_bridge/run`` builds the bridge with the IDDRX1F, ODDRX1F and
DCCA simulation models of ``sim/ecp5`` in Verilator (``--timing``), wired as
in ``otfb_top``. A host written in C++ drives ``rgmii_rxc``, ``rgmii_rxd``
and ``rgmii_rx_ctl`` with the data a quarter period ahead of each clock edge,
takes every transmitted byte from the pins on ``rgmii_txc``, serves the
register port with the statuses and data of the reference, and models the
post-mortem read port. The receive clock runs at 8.000 ns and the transmit
clock at 8.002 ns. Every expected frame is built independently in Python,
with ``zlib.crc32`` for the FCS, and compared byte for byte, FCS included.
Every transmitted frame must start with the exact preamble and SFD and keep
a gap of at least 12 bytes, and no frame may be unexpected.

==========================  =========================================================================
Scenario                    What it checks
==========================  =========================================================================
arp                         replies to broadcast and unicast requests and to a probe, no reply to
                            requests for another address, to a reply, to another MAC or with a bad FCS
icmp                        replies with 0, 1, 17, 18, 56, 999 and 1472 data bytes, no reply with a
                            bad ICMP or IPv4 checksum, to another address, to a fragment, with
                            options, to another type or in a 1519-byte frame
filters                     requests dropped for a bad FCS, another MAC, a multicast MAC, another
                            port, another or broadcast address, a bad UDP checksum, a fragment, an
                            empty payload, a runt, a VLAN tag and RX_ER, each followed by a request
                            that runs. A second source, broadcast MAC and no UDP checksum are accepted
back_to_back                ARP, echo and request frames at the minimum gap, and 20 ARP requests in a
                            row
resets                      each reset alone in the middle of traffic, with a frame in the first
                            clock after it ends: eth_rx in a request frame, eth_rx while a 520-byte
                            payload is handed to the engine (the bench checks that it is), eth_tx in
                            a request frame, and eth_tx in a 574-byte reply, which must leave exactly
                            one bad frame on the wire
capture                     capture registers and window reads before and after the freeze, three
                            channels, the six record registers, bad addresses and writes, and block
                            12 with the snapshot store tied off as never frozen: a record register,
                            window reads refused, bad addresses and writes
trace_*                     every trace of ``tests/cases/host``, replies checked against
                            ``tb/unit/host_protocol/reference.py``
random_0, random_1          150 host steps each with retries, duplicates, junk, faults, register
                            latencies and eth_tx resets, against the same reference
==========================  =========================================================================

The PHY reset is checked in every scenario with ``PHY_RESET_CLOCKS`` set to
1000: it must rise 1000 to 1004 clocks after the first eth_tx release and
never fall again, and ``mdc`` and ``mdio_drive`` must stay low. A four-state
run of ``host_bridge`` in Icarus checks that no control output is unknown on
any eth_tx clock after reset, while an ARP request is answered with a frame
of 72 bytes on the wire.

The run script then builds seventeen copies of the RTL, each with one planted
fault, and requires each to fail the scenario named for it: any destination
MAC taken, CRC ignored, ARP operation 1 in the reply, echo checksum off by
one, IPv4 checksum from a wrong TTL, UDP checksum ignored, FCS not inverted,
padding to 59 bytes, a 6-byte gap, no pop of the source queue, no parser
flush, no cross reset of the receiver, a skid buffer overrun, swapped capture
halves, CAPTURE_TURN answered with the switch turn, the PHY reset at half
its delay, and block 12 passed on to the register file. A reset moved ahead of the
delivery it must cut is reported by the bench, and a copy without the reset
of the transmit enable fails the four-state run. The script reports
39 passed, 0 failed at commit 1053a12 (38 before the snapshot page) and takes
about two and a half minutes.

The top-level testbench also reaches every register through the bridge
inside ``otfb_top``, with RGMII frames on its pins (see the verification
section). Not run: the timing of the pins (see the budget), speeds other than
1000 Mb/s, and a real PHY.

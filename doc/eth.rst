Ethernet unit
=============

The Ethernet unit is the image's only link to the host. It receives frames from
the PHY over RGMII, answers ARP requests for the image's own address, executes
register requests, passes resend requests to the frame store, and sends every
result and every resent result in UDP packets. All of it runs on eth_clk (the
125 MHz transmit clock) except the RGMII receive front end, which runs on
eth_rx_clk from the PHY. Results and register accesses cross from and to
core_clk. The resend ports are on eth_clk, because the SDRAM unit holds the
crossings to sdram_clk.

.. list-table:: Blocks
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``eth_rgmii_rx``
     - eth_rx_clk
     - decodes RX_DV and RX_ER, strips the preamble, marks the first and last
       byte of each frame, holds up to 16 bytes while the crossing is not ready
   * - ``eth_frame_rx``
     - eth_clk
     - FCS check, ARP and IPv4/UDP filters, request format check, request
       payload into the slot RAM
   * - ``eth_bridge``
     - eth_clk
     - two request slots, the eth-domain registers, execution of each entry,
       resend requests to the store
   * - ``eth_bridge_core``
     - core_clk
     - one register bus access per request taken from the crossing
   * - ``eth_result_queue``
     - eth_clk
     - holds up to 2,048 results from the crossing in block RAM
   * - ``eth_packetizer``
     - eth_clk
     - gathers results into packets in a ring of 256 results
   * - ``eth_resend_packetizer``
     - eth_clk
     - gathers resent results into resend packets in a ring of 256 results and
       turns the store's end marker into an end packet
   * - ``eth_tx``
     - eth_clk
     - chooses the next frame among four sources, builds headers, pads, appends
       the FCS, keeps the inter-frame gap
   * - ``eth_ram``, ``eth_crc32_byte``
     - eth_clk
     - block RAM with a fabric output register, CRC-32 byte step

Ports
-----

The unit keeps the ports of the unit boundaries and adds a power-up reset,
three counter pulses and the Ethernet side of the SDRAM unit's resend ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``eth_clk``, ``eth_rst``
     - in
     - eth_clk
     - transmit clock and the eth reset (power-up or soft)
   * - ``eth_por``
     - in
     - eth_clk
     - power-up reset only, for the eth registers and the PHY reset (added)
   * - ``eth_rx_clk``, ``eth_rx_rst``
     - in
     - eth_rx_clk
     - PHY receive clock and the eth reset synchronized to it
   * - ``rx_ctl_q[1:0]``, ``rxd_q[7:0]``
     - in
     - eth_rx_clk
     - from the IDDRX1F registers: ``rx_ctl_q[0]`` is RX_DV, ``rx_ctl_q[1]`` is
       RX_DV xor RX_ER, ``rxd_q[3:0]`` (rising edge) are bits 3:0 of the byte
       and ``rxd_q[7:4]`` bits 7:4
   * - ``tx_ctl_d[1:0]``, ``txd_d[7:0]``
     - out
     - eth_clk
     - to the ODDRX1F registers, same layout, ``[3:0]`` in the first half
   * - ``mdc``, ``mdio``, ``phy_rst_n``
     - out, inout, out
     - eth_clk
     - MDC low, MDIO released, PHY reset
   * - ``core_clk``, ``core_rst``
     - in
     - core_clk
     - core clock and reset
   * - ``result_valid``, ``result_data[127:0]``, ``result_frame[15:0]``,
       ``result_position[19:0]``
     - in
     - core_clk
     - results from the merge, no ready
   * - ``count_result_dropped``
     - out
     - core_clk
     - one pulse per result that the unit could not take
   * - ``reg_valid``, ``reg_ready``, ``reg_write``, ``reg_address[15:0]``,
       ``reg_wdata[31:0]``, ``reg_resp_valid``, ``reg_resp_data[31:0]``,
       ``reg_resp_status[2:0]``
     - out, in
     - core_clk
     - register bus to the control unit, one access at a time
   * - ``count_packet_sent``, ``count_fcs_error``, ``count_request_dropped``
     - out
     - core_clk
     - one pulse per event, for the counters at 0x0428, 0x0430 and 0x0438
       (added); 0x0428 counts live result packets only
   * - ``resend_request_valid``, ``resend_request_ready``
     - out, in
     - eth_clk
     - resend request handshake, one transfer per request
   * - ``resend_request_frame[15:0]``, ``resend_request_position[31:0]``,
       ``resend_request_count[31:0]``
     - out
     - eth_clk
     - frame f (bytes 8-9), first position p (bytes 12-15) and count n
       (bytes 16-19) of the request, held while valid
   * - ``resend_status_valid``, ``resend_status_ready``, ``resend_status[1:0]``
     - in, out, in
     - eth_clk
     - the store's answer (0 accepted, 1 refused, 2 busy); ready takes a
       refused or busy status at once, and an accepted one in the cycle in
       which its reply's last FCS byte is registered for the pins
   * - ``resend_valid``, ``resend_ready``, ``resend_data[165:0]``
     - in, out, in
     - eth_clk
     - resent results and the end marker, ``{end, cut, frame[15:0],
       position[19:0], result[127:0]}``

The register bus assumes that a response comes at least one cycle after the
access was taken, as the control unit does. The ready and valid outputs of
the resend ports are low while ``eth_rst`` is high.

Receive
-------

The front end waits for RX_DV with a preamble byte (0x55) or the SFD (0xD5),
and passes every byte after the SFD until RX_DV falls. RX_ER on any byte marks
the frame as bad. The bytes go through an 11-bit wide crossing FIFO of 16
entries into eth_clk. In front of it sits a skid buffer of 16 bytes, because
the crossing refuses writes for about ten cycles after every reset while its
two sides restart together. A frame that starts in the first cycle after the
reset therefore arrives whole.

The frame receiver checks the FCS against the CRC-32 residue over the whole
frame and captures the header fields at fixed byte positions. One cycle after
the last byte it copies its flags, and one cycle later it acts on them. Every
compare wider than a byte is made as the byte arrives, one cycle before the
field is stored, and the own MAC and IPv4 addresses are compared in halves of
24 and 16 bits. A frame that arrives during a write of ``LOCAL_MAC_*`` or
``LOCAL_IP`` can therefore meet one half of each address, and it may be taken
or dropped, as the interface allows.

.. list-table:: What a received frame does
   :header-rows: 1

   * - Frame
     - Action
   * - bad FCS, RX_ER, or cut short by the next frame's start
     - dropped, FCS error counted
   * - shorter than 64 bytes
     - dropped
   * - ARP request (hardware type 1, protocol 0x0800, operation 1) to
       broadcast or the own MAC, for the own IPv4 address
     - ARP reply, unless one is already waiting
   * - IPv4 to the own MAC with header length 5, no fragment, a valid header
       checksum, protocol UDP, the own address, port 21328, a UDP length equal
       to the IP total length minus 20, and a frame long enough for that total
     - register request, see below
   * - anything else
     - dropped silently

A register request is dropped and counted when its magic is not 0x5053, its
opcode is not 1, 2 or 3, or its length is wrong. For reads and writes the
number of entries must be 1 to 32 and the UDP payload exactly 8 + 8 n bytes.
For a resend request the payload must be exactly 20 bytes. A request that is
well formed but finds both slots taken is dropped and counted as well.

Register requests
-----------------

The bridge has two slots. A request claims a slot at the first byte of its UDP
payload (frame byte 42), keeps it once accepted and frees it when its reply
has left, so one request can be executed or answered while a second waits.
A request whose payload starts while both slots are held is dropped, even
when a slot frees before its last byte. Requests are executed and answered in
arrival order. The receiver writes the payload words from byte 8 on into the
slot RAM, and the bridge overwrites each entry with its result, so the reply is
sent from the same words.

Each entry is executed before the next one is read:

* An address with any of bits 31:16 set gets status 1 and is not accessed.
* Addresses 0x0100 to 0x011F are the eth-domain registers below, handled in the
  unit. 0x011C does not exist and gets status 1.
* Every other address goes through the crossing to the core as one register
  bus access. Its status and data come back from the control unit.
* Bits 1:0 of the address are ignored, as the control unit does.

The reply's address field carries the status in bits 31:24 and the request's
address bits 23:0. The data field holds the value read, or for a write the
value as the request sent it.

A resend request takes its turn like any other request. The bridge reads the
frame, position and count from the slot, offers them once on
``resend_request_*`` and waits for ``resend_status``. The status is kept with
the slot, and the reply is the request with opcode 0x83 and the status in byte
6. Bytes 4, 5 and 8 to 19 are copied from the request. While the bridge waits,
the requests behind it wait too. The store holds ``resend_request_ready`` low
during an SDRAM reset, so a request in that time is answered when the reset
ends.

The unit takes a status whenever one arrives and uses it only while it waits
for one. A status that the store sends after an eth reset has abandoned its
request is therefore dropped. It can answer the next request only when it
arrives after that request was passed to the store.

An accepted status is the exception. The bridge copies it into the slot but
takes it only when the reply that carries it has been sent, in the cycle in
which ``reply_done`` marks the last FCS byte. The store starts the resend
then, so an eth reset before that byte drops the request without a run, and
the reply always leaves ahead of its resend.

.. list-table:: Eth-domain registers
   :header-rows: 1

   * - Address
     - Name
     - Bits kept
     - Reset
   * - 0x0100
     - ``LOCAL_MAC_HIGH``
     - 15:0
     - 0x0200
   * - 0x0104
     - ``LOCAL_MAC_LOW``
     - 31:0
     - 0x00000001
   * - 0x0108
     - ``LOCAL_IP``
     - 31:0
     - 0xC0A8010A
   * - 0x010C
     - ``HOST_MAC_HIGH``
     - 15:0
     - 0xFFFF
   * - 0x0110
     - ``HOST_MAC_LOW``
     - 31:0
     - 0xFFFFFFFF
   * - 0x0114
     - ``HOST_IP``
     - 31:0
     - 0xC0A80101
   * - 0x0118
     - ``HOST_PORT``
     - 15:0
     - 21330

They reset only at power-up (``eth_por``). A reply is built when it is sent, so
a request that writes ``LOCAL_IP`` or ``LOCAL_MAC`` is answered from the new
address.

Results and packets
-------------------

Results cross to eth_clk through a FIFO of 16 results and wait in a queue of
2,048 results in block RAM in front of the packetizer. The crossing's read
side moves a result into the queue in every cycle in which it holds one, so
the crossing fills only behind a full queue. A result that the crossing
cannot take, because the queue is full or because its eth side is in reset or
still restarting after one, gives a pulse on ``count_result_dropped``. Results
offered while ``core_rst`` is high are ignored and not counted.

A register stage sits between the crossing and the queue. Its data
registers load whenever it is empty, and so do the crossing's 164 data
registers whenever their output is free (``FREE_LOAD``), so no enable of
these wide registers and no write enable of the queue's block RAMs waits for
the crossing's reset hold or empty test. In the first place and route of the
segmented-detector image those terms crossed the die and set eth_tx_clk at
94.8 to 109.5 MHz on the four seeds, through the crossing's data enable on
three seeds and through the queue's write enable on the fourth. The stage
takes a result every two cycles at most, far above the result rate, and the
queue writes only a result that the stage marks valid.

The queue reads its RAM only while its output register is empty, so the
RAM's read enable comes from registers. A result needs three cycles from the
queue to the packetizer, which takes one every five cycles at most.

The packetizer takes one result every five cycles at most, writes it as four
32-bit words into a ring of 256 results (two block RAMs) and keeps one packet
open. The open packet is closed and queued for sending when

* it holds 88 results,
* 12,500 eth_clk cycles (100 us) have passed since it took its first result,
* the next result belongs to another frame, or
* the next result's position is not the last position plus one.

The frame comparison matters even when positions follow: after position
0xFFFFF of a full 1024 x 1024 frame the next frame's position 0 is the
20-bit successor. The queue of closed packets has eight places, and the
packetizer stops taking results while six or more are taken. The results of a
packet are freed from the ring when the packet has been sent.

The packet sequence number starts at zero after every eth reset and counts
live packets. It is taken when a packet starts, so a packet cut by a reset
still used its number.

Resend packets
--------------

The resend packetizer works like the live one, with the store as its source.
It takes one item every five cycles at most, holds one packet open and writes
the results into a ring of 256 results (two block RAMs), so that one packet can
leave while the next one fills. The open packet is closed when

* it holds 88 results,
* 12,500 eth_clk cycles (100 us) have passed since it took its first result,
* the next result belongs to another frame or does not follow the last
  position, or
* the end marker arrives.

The end marker becomes an end packet after the open packet. It has no
results, byte 10 holds ``{6'b0, cut, 1'b1}`` and bytes 12-15 the first
position not sent. The marker carries only 20 bits of position. A resend that
was not cut has sent at least one result, so position 0 in such a marker means
2^20, the end of a range that reached position 0xFFFFF, and bytes 12-15 then
hold 0x00100000.

The store waits on ``resend_ready``, so no resent result is dropped. When the
ring is full the packetizer takes no item until a packet has left. A resend
that an SDRAM reset stops has no end marker, and its last packet leaves by the
100 us rule. The queue of closed packets has eight places, and the packetizer
stops taking items while five or more are taken, because the end marker can
push two packets in consecutive cycles.

Resend packets carry their own sequence number, which starts at zero after
every eth reset and is taken when a packet starts, as for live packets.

The reply to an accepted request leaves before the first packet of its
resend, because the store reads nothing until the reply has left.

Transmit
--------

The transmitter picks the next frame when the previous one has ended and the
gap has passed: a waiting live packet first, then a register reply, then an ARP
reply, then a resend packet. A frame is never interrupted for another, so a
live packet can wait for one resend frame (1,490 byte times at most). The
four valid inputs are registered before the choice, so a frame starts one
eth_clk cycle (8 ns) after its source's valid rises on an idle wire. A frame
that waits for the wire still follows the previous one after exactly 12 byte
times. The headers are built in one 58-byte shift register at the start of the
frame. The IPv4 header checksum is ORed into its zero field in the register
during the shift after header byte 4, so every header byte is sent from the
top of the register. The payload words are read from a packetizer's ring or
the slot RAM four cycles before they are needed. Frames shorter than 60 bytes
are padded with zeros, the FCS follows, and at least 12 idle byte times
separate frames.

.. list-table:: Header fields sent
   :header-rows: 1

   * - Field
     - Live and resend packet
     - Register reply
   * - destination MAC, IP, port
     - ``HOST_MAC``, ``HOST_IP``, ``HOST_PORT``
     - source of the request
   * - source MAC, IP, port
     - ``LOCAL_MAC``, ``LOCAL_IP``, 21329
     - ``LOCAL_MAC``, ``LOCAL_IP``, 21328
   * - IPv4 flags, TTL, identification
     - don't fragment, 64, one count for every IPv4 frame sent
     - same
   * - UDP checksum
     - zero
     - zero

A resend packet differs from a live packet only in its packet header: type 1,
its own sequence number, and byte 10 of the end packet.

An ARP reply goes to the requester's MAC address and is 42 bytes padded to
60.

At the peak of 5 M results/s the wire is 68 % busy. A full packet takes 1,490
byte times including preamble and gap, so the wire carries at most 7.38 M
results/s. Resends get the rest, 2.38 M results/s (38 MB/s) at peak live load
and 7.38 M results/s on an idle wire.

Result queue
------------

The merge sends a result every 8 core_clk cycles (11.25 M/s) at most, faster
than the wire. It does so only in bursts, and the largest is the flush after a
time-base loss, when the scan unit retires every open position at once. The
specification's section Rates and budgets derives its size, at most 1,615
results, and the backlog, at most 903 results with 256 already waiting. The
queue of 2,048 holds the whole flush even if the wire sent nothing meanwhile,
so no result is dropped in any scan whose lines are not cut short.

We chose a queue over backpressure into the merge and the retirement, for
these reasons:

* The merge runs in fixed slots and has no stall. A ready would need credits
  over its 56-cycle pipeline and over the registered record buses.
* Closure depends only on the time base. Holding retire commands back would
  delay retirement beyond R, which the taint windows and the late-after-closure
  check rely on.
* The frame store takes the same results and never waits, so the merge would
  still need a ready from the Ethernet unit alone.
* The queue is a single-clock FIFO on eth_clk between the existing crossing
  and the packetizer. No other unit changes.

The cost is 19 block RAMs (2,048 x 9 bits each for the 164-bit entries), which
takes the image from 152 to 171 of 208, and about 200 flip-flops for the
output register and the pointers. A queue of 1,024 (10 block RAMs) would hold
the derived backlog of 903 with 40% margin, but only while the wire drains it.

A queued result can wait 2,320 / 7.38 M/s = 314 us, and a partial packet
leaves 100 us after the packetizer took its first result, so the 1 ms limit
holds. The 100 us count starts in the packetizer, not when the result left
the merge.

PHY management
--------------

MDC stays low and MDIO is released, so the PHY runs from its strap settings,
including its RGMII clock delays. ``phy_rst_n`` is low during the power-up
reset and for 1,250,000 eth_clk cycles (10 ms) after it *(assumption, the
PHY's data sheet decides)*. An eth soft reset does not reset the PHY.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - eth (``eth_rst``, and ``eth_rx_rst`` that follows it)
     - Every frame in progress stops at once, so a frame on the wire is cut
       and fails its FCS at the host. Queued results and packets, the open
       packets, waiting requests and replies are dropped, and so is a resend
       request that waits for its status. Results offered until the crossing
       has restarted are counted as dropped. Resend items are not taken
       during the reset and are taken from its first cycle after. The eth
       registers keep their values. Both packet sequence numbers and the IP
       identification restart at zero.
   * - core (``core_rst``)
     - Results offered during the reset are ignored. Results already queued
       are sent and a register access in progress completes, because the core
       side of every crossing follows the eth reset, not the core reset.
   * - power-up (``eth_por``)
     - as the eth reset, and the eth registers and the PHY reset start again

A frame whose preamble starts in the first receive cycle after an eth reset is
received normally. A frame already running when the reset ends is ignored up
to its end, unless one of its bytes looks like a preamble byte followed by an
SFD, in which case the remainder is received and fails the FCS.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Structure
   * - received bytes
     - eth_rx_clk to eth_clk
     - ``async_fifo``, 11 bits, 16 entries
   * - register requests
     - eth_clk to core_clk
     - ``async_fifo``, 49 bits, 4 entries
   * - register responses
     - core_clk to eth_clk
     - ``async_fifo``, 34 bits, 4 entries
   * - results
     - core_clk to eth_clk
     - ``async_fifo``, 164 bits, 16 entries
   * - counter events
     - eth_clk to core_clk
     - one toggle per counter through ``sync_bit``, events at least a minimum
       frame apart
   * - eth reset
     - eth_clk to core_clk
     - ``reset_sync`` for the core side of the crossings

Verification
------------

``make -C tests/eth test`` builds the testbench under Verilator and Icarus and
runs eleven scenarios in each. The testbench drives the RGMII pins through the
top level's ``rgmii_io`` and the simulation models of IDDRX1F and ODDRX1F, with
a PHY clock 500 ppm faster than eth_clk. It captures every transmitted frame
on the pins. A core register model with random ready and latency stands in for
the control unit. ``eth_cases.py`` writes the stimulus from
``tests/cases/eth/scenarios.json`` and ``eth_check.py`` checks the log against
its own model of the protocol, the registers and the packet rules. ``make -C
tests/eth quick`` runs the Verilator half without the long frame.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Covers
   * - ``protocol``
     - ARP for the own and another address, register writes and reads with
       10 to 32 entries over every status, bad FCS, RX_ER, another IP, another
       MAC, bad header checksum, IP options, a fragment, another port, bad
       magic, opcode and lengths, a resend request, three requests back to
       back (the third dropped), ``LOCAL_IP`` moved and restored, a MAC, an
       IP and an ARP target that differ from the own ones in the upper half
       only, ARP requests to a near-broadcast MAC and to the own MAC, replies
       waiting behind live packets
   * - ``packets``
     - full packets, a position gap, a frame change, the 100 us flush, results
       99 us and 101 us after a packet's first, the end of a 1024 x 1024 frame
       followed by the next frame, replies and an ARP reply waiting for three
       full packets
   * - ``frame_change``
     - a frame of 65,560 results (745 full packets, positions above 65,535)
       followed by another frame
   * - ``eth_reset``
     - three eth resets in mid-packet, a request whose preamble reaches the
       unit in its first cycle after the reset, a long request cut by a reset
   * - ``core_reset``
     - a core reset in mid-stream, a result offered in the first cycle after
       it, a register request during it
   * - ``overload``
     - 8,000 results at one per 89 ns, more than the wire and the queue
       take, so results must be dropped and counted
   * - ``burst``
     - 500 results at 5 M/s, then the specification's largest flush (1,615
       results, each exactly 8 core_clk cycles after the one before) with a
       resend running and a register request waiting, then a new frame at
       5 M/s; no result may be dropped

The checker requires, among other things, a correct preamble, FCS, IPv4
header and checksum, lengths, ports, zero padding and a gap of 12 bytes on
every frame, the exact reply payload of every accepted request, core accesses
in request order, each result sent once and in order or counted as dropped
inside an eth reset, packets that close only by the rules above (with 0.5 us
allowed around the 100 us), no reply or ARP frame leaving while a closed
packet waits, every result leaving within 1 ms, consecutive packet numbers,
the three counters, the PHY reset release, no unknown output after reset in
Icarus, and identical frames from both simulators.

Each check was seen to fail on a bad input. ``run_tests.py`` changes a passing
log in 25 ways, one for each group of checks, and requires the checker to
report that group's failure. It also builds 14 copies of the RTL with one
fault each (a short gap, no padding, a checksum word missing, replies ahead of
live packets, no FCS check, any IP address, a third slot, 0x011C answered,
no flush, frame change ignored, drops in reset not counted, a receiver that
starts by discarding, a counter pulse in reset, a result queue of 16), and
each must fail its scenario.

Behind a backlog the packetizer takes a result later than it left the merge,
and the 100 us of a partial packet count from that take. The checker bounds
the take by the end of the packet two ahead, which must have left the ring of
256 first, and applies the same bound to resend items. The three log changes
added with the queue remove the drops of ``overload``, shift one offer of the
burst by a cycle, and hold the last live packet of ``burst`` back by 30 us. The lint is run once on a copy with an unused signal.

A stand-in for the SDRAM unit's eth-side ports sits in the testbench. It takes
resend requests with a pseudo-random ready, never while the store is held in
reset or a status waits to be taken, and answers each one in order with the status and delay that the
scenario gives. It offers resend items and end markers from a file, each once
the one before has been taken, and keeps offering through an eth reset. An eth
reset drops the answers it still holds, except one that the scenario keeps, so
that a status can arrive after the reset for a request the reset cut.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Covers
   * - ``resend_requests``
     - resend requests passed on once with frame, position and count as sent
       (all-ones fields, position 2^20, count 0), statuses 0, 1 and 2 after
       0 to 40 us, bytes 4-5 and 10-11 echoed, opcode 3 with 8, 19, 21, 24
       and 28 bytes dropped and counted, a request while the store is in
       reset, three back to back (the third dropped), resend and register
       requests in turn
   * - ``resend_packets``
     - 88, 88, 24 and the end packet, a position gap, a frame change at the
       next position, position going back, a cut end, 88 results with a lone
       end packet, a resend cut before its first result, results 99 and
       101 us after a packet's first, a range ending at position 2^20 - 1
       (end packet position 2^20), the flush of a packet left open by a store
       reset, one result every 2.3 us, resend packets to changed ``HOST_*``
       registers beside live packets
   * - ``resend_priority``
     - 3,000 live results at 5 M/s beside a resend of 4,000 results, register
       requests and two ARP requests
   * - ``resend_reset``
     - three eth resets in the middle of a resend, an item offered in the
       first cycle after each, a resend request in the first receive cycle
       after a reset, a status that arrives after the reset for the request
       it cut

For resend packets the checker requires type 1, an own sequence number that
restarts after every eth reset, results equal to the items in order (only
items taken before an eth reset may be missing), byte 10 zero or
``{cut, 1}`` in the end packet, the end packet's position, packets that close
only at 88 results, at an item that does not follow, at the end marker or 100 us
after the first item was taken (0.5 us either side), no more than 1 us of idle
wire while a closed resend packet waits, no resend packet starting while a
live packet has waited 0.5 us or a reply or ARP reply 2 us, ``HOST_MAC``,
``HOST_IP`` and ``HOST_PORT``, each resend request passed on exactly once and
never in reset, the reply with the status that came back for that request,
an accepted status taken 2 to 3 eth_clk cycles before its reply ends at the
pins (2.75 cycles in every run),
no item taken in reset, and an item waiting at the end of a reset taken in the
first cycle after it. Counter 0x0428 must equal the live packets alone.

Planted in the log (25 more): end packet flag, end position, sequence number,
result data, a lost packet, addressing, a packet sent early, idle wire, a
packet closed before its next result, live and reply priority, request fields,
a request passed twice, status, an item taken in reset, first cycle after
reset, items left over. Planted in the RTL (11 more): resend ahead of live
packets, resend ahead of replies, end flag bits swapped, packets of 87, next
position off by one, no resend flush, resend sequence kept over reset, status
lost, frame from bytes 10-11, long resend requests taken, a stale status
answering the next request, an accepted status taken before its reply has
left. Planted in the log: an accepted status taken one cycle early.

Four more RTL faults cover the logic that was split for timing: the own MAC
compared in its lower half only, the ARP target compared in its lower half
only, the checksum ORed into the header a byte late, and a result queue whose
full flag never rises (``overload``). The first two are caught only by the
``protocol`` frames whose address differs from the own one in its upper half
alone.

Last full run (``make -C tests/eth test``, four jobs, after the resend
commit): 117 passed, 2 failed. The two misses are the Icarus run of
``frame_change``, which reached the 900 s limit on a loaded machine, and the
comparison of the two simulators on it that follows. Its Verilator run
passed. In ``burst``
at most 787 results waited at once and no result was dropped, and the same
scenario on the former crossing of 16 without the queue dropped 502 of its
3,115 results. Not run in
this bench: the unit against the real SDRAM unit (the top-level testbench does
that), an SDRAM reset while a request waits for its status, the store's answer
timing, an overflow of the receive skid buffer and a full packet queue.

Implementation
--------------

Out of context on the LFE5U-85F-8BG554, seeds 1 to 3, eth_clk reaches 187.0,
175.3 and 171.6 MHz against its target of 167 MHz (``make -C tests/eth ooc``,
which sets eth_clk and eth_rx_clk to 167 MHz and core_clk to 120 MHz, run
with the resend commit in the bridge). eth_rx_clk reaches 258.5 to 280.4 MHz
and core_clk 169.0 to 209.0 MHz. Before the commit the same run gave eth_clk
182.9, 190.6 and 188.6 MHz. With
the queue and before the work below, eth_clk reached 164.1, 174.7 and
159.4 MHz.

The queue's block RAMs spread the older logic further apart, so we took the
decodes out of the paths that failed:

* The IPv4 header checksum is ORed into the header register, so the byte sent
  no longer depends on the frame kind and the byte count.
* The receiver makes every compare wider than a byte on the incoming byte, one
  cycle before the field stage stores it, with the own addresses in halves.
  The header checksum adder takes registered word flags in place of a decode
  of the byte index, and the UDP length is compared with the IP total length
  minus 20, registered at byte 18.
* The transmitter registers the four valid inputs before its choice.
* The result queue decodes its stored and full flags from the level before
  the update, so the crossing's valid no longer passes the level's carry
  chain.

Only the third change is seen at the ports. A frame starts one eth_clk cycle
(8 ns) later when its source becomes valid on an idle wire, and frames that
wait keep the gap of 12 byte times, so the wire rate is unchanged. The
specification's wait of 314 + 12 + 100 us leaves 574 us of the 1 ms limit, so
the extra cycle does not matter there. The transmit order and the reply rules
of the interface are kept, because all four valids are delayed alike. We ran
the eleven scenarios on the RTL before and after and compared the logs. With
the valid registers bypassed, the logs were identical. With them, every frame
carried the same bytes and started exactly 8 ns later, except frames that an
eth reset cut one byte earlier and ``overload``, which offers more than the
wire can take. There one more result of 8,000 was dropped (564), one packet
was shorter and one frame started 16 ns later.

Two seeds now end on the block RAM clock-to-output (4.26 ns) into the fabric
register behind it, which bounds the unit near 190 MHz. Seed 1 ends on the
live packetizer's take decision (5.47 ns).

The unit uses about 2,790 LUT4, 330 carry cells, 120 distributed RAM cells,
4,100 flip-flops and 24 block RAMs against a budget of 8. The queue takes 19
of them. The resend path added about 340 LUT4, 650 flip-flops and the two
block RAMs of its ring. The run and its history are in
``runs/ooc/eth_top.txt``.

Open points
-----------

* The control unit has no counters at 0x0428, 0x0430 and 0x0438 yet, and the
  top level does not connect ``eth_por`` or the three counter pulses.
* The top level does not connect the resend ports yet. Until the SDRAM unit
  drives them, a resend request waits for a status forever and holds every
  later request, and the eth soft reset that would clear it is itself a
  register write. Ports tied off in the top level must therefore answer every
  request (ready high, status 1).
* A store that stops answering has the same effect. The unit has no time
  limit on the status, because the specification lets a request wait through
  an SDRAM reset.
* The 58-byte header shift register and its load multiplexer take about 1,100
  LUTs, and the resend header adds a fourth input to it. The unit stays below
  its 4,000 LUT budget.
* RGMII timing at the pins is not analysed. The PHY's internal delays must be
  set by its straps.

Interface
=========

The image talks to the outside through the detector links, the scan markers,
the T0 output, the SDRAM and one gigabit Ethernet port. The host reaches the
registers, receives results and asks for resends over UDP on that port.

Top-level ports
---------------

Sites and banks of every port are in the pinout document and the LPF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - I/O standard
     - Bank
     - Clock
     - Use
   * - ``chip0_clk_p`` .. ``chip3_clk_p``
     - in
     - LVDS
     - 7, 6, 2, 3
     - 240 MHz DDR
     - forwarded clock of chip k, on a PCLK pin
   * - ``chip0_data_p[7:0]`` .. ``chip3_data_p[7:0]``
     - in
     - LVDS
     - 7, 6, 2, 3
     - chip k clock
     - event words, 480 Mb/s per pair
   * - ``ref_clk``
     - in
     - LVCMOS25
     - 6
     - 40 MHz
     - board reference for all three PLLs
   * - ``t0_p``
     - out
     - LVDS
     - 6
     - time_clk
     - T0 pulse to the detector head
   * - ``line_marker``, ``frame_marker``
     - in
     - LVCMOS33
     - 4
     - time_clk, IDDRX1F
     - scan generator markers, rising edge
   * - ``reset_n``
     - in
     - LVCMOS33
     - 4
     - async
     - board reset
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - 4
     - core_clk
     - links up (one per chip)
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_txd[3:0]``
     - out
     - LVCMOS33
     - 0, 1
     - eth_tx_clk, ODDRX1F
     - RGMII transmit, TXC from the 90 degree PLL output
   * - ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd[3:0]``
     - in
     - LVCMOS33
     - 0, 1
     - eth_rx_clk, IDDRX1F
     - RGMII receive, RXC on a PCLK pin
   * - ``eth_mdc``, ``eth_mdio``, ``eth_rst_n``
     - out, inout, out
     - LVCMOS33
     - 0, 1
     - eth_tx_clk
     - PHY management and reset
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[11:0]``,
       ``sdram_dqm[3:0]``
     - out
     - LVCMOS33
     - 0, 1
     - sdram_clk
     - SDR SDRAM command and address, I/O registers
   * - ``sdram_dq[31:0]``
     - inout
     - LVCMOS33
     - 0, 1
     - sdram_clk
     - SDR SDRAM data, I/O registers

The pins behave as follows:

* ``reset_n`` low, or any of the three PLLs out of lock, is the power-up
  reset of every clock domain. It is asserted asynchronously and released
  synchronously in each domain once ``reset_n`` is high and all PLLs are
  locked. Every later use of "power-up" in this document means this reset.
  The image is specified from FPGA configuration on, because a few
  registers are not reset by ``reset_n`` and start from the values that
  configuration loads: the flag that lets only the first core reset after
  configuration restart the result crossing into the frame store, the time
  base's count and T0 request edge, and the resend commit toggle.
* ``t0_p`` is low except for a pulse of four time_clk cycles (25 ns) after
  each ``COMMAND`` bit 0. The time base holds ``T0_LOAD`` in the time_clk
  cycle before the pulse leaves the pin, and ``T0_LOAD`` + 4 in its first
  cycle.
* The markers are sampled on both edges of time_clk (every 3.125 ns), so a
  marker must stay high for at least one sample and low for one before the
  next edge. A pin that is high when the power-up reset ends gives no marker
  until it has been seen low. Markers are not taken before the first T0 has
  completed, nor during any later T0.
* ``led[k]`` equals ``STATUS`` bit k.
* ``eth_mdc`` stays low and ``eth_mdio`` is released, so the PHY runs from
  its strap settings. ``eth_rst_n`` stays low for 10 ms after every power-up
  reset (an assumption until the PHY data sheet is known) and is not touched
  by soft resets.
* ``eth_tx_ctl`` is low during an eth reset and between frames.
* The SDRAM pins follow the power-up sequence and the rules of the
  specification's SDRAM section after every SDRAM reset.

Host protocol
-------------

The image answers ARP requests for its own IPv4 address and takes IPv4 UDP
frames to its own MAC address, its own IPv4 address and the control port. It
drops every other frame. It never sends ARP requests, so the host's MAC and
IP address and its result port are registers. UDP checksums are sent as zero
and not checked on receipt.

.. list-table::
   :header-rows: 1

   * - UDP port
     - Direction
     - Use
   * - 21328 (0x5350)
     - host to image
     - register and resend requests, replies come back to the request's source
   * - 21329 (0x5351)
     - image to host
     - source port of result packets, sent to ``HOST_PORT``

All multi-byte fields are big-endian.

Result packet
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - magic 0x5052
   * - 2
     - type: 0 live, 1 resend
   * - 3
     - number of results n (1 to 88; 0 in the end packet of a resend)
   * - 4-7
     - packet sequence number
   * - 8-9
     - frame number
   * - 10
     - zero, except in the end packet of a resend: bit 0 set, bit 1 set when
       the writer cut the resend short
   * - 11
     - zero
   * - 12-15
     - position of the first result in the frame; in the end packet of a
       resend, the first position not sent
   * - 16 to 16 + 16 n - 1
     - n results of 16 bytes, consecutive positions

A full packet is a 1,424-byte UDP payload and 1,490 bytes on the wire.

Live and resend packets have a sequence number each. The first packet of
each kind after an eth reset carries 0, every further packet of that kind
carries one more, and the number wraps at 2^32. End packets count as resend
packets. The frame number is the scan's 16-bit frame counter, which wraps at
65,536 and restarts at zero after a core reset. Positions have 20 bits, and
bytes 12-15 hold 0x00100000 only in the end packet of a resend that reached
position 0xFFFFF.

Register request and reply
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - magic 0x5053
   * - 2
     - opcode: 1 read, 2 write, 3 resend; the reply sets bit 7
   * - 3
     - tag, echoed in the reply
   * - 4-5
     - number of entries n (1 to 32)
   * - 6-7
     - zero
   * - 8 + 8 k
     - entry k: byte address (4 bytes), data (4 bytes)

A read or write reply has the same layout and length as its request. Bytes 6-7
of a request are not checked, and the reply sends them as zero. In each entry of
the reply the top byte of the address field holds the status of the table
below, and the other three bytes repeat bits 23:0 of the address as sent. The
data field holds the value read (zero when the status is 1), or for a write
the data as the request sent it, whatever the status. Entries are executed in
order, each before the next.

.. list-table:: Entry status
   :header-rows: 1

   * - Status
     - Meaning
     - Given to
   * - 0
     - done
     - every access that was carried out
   * - 1
     - no such register
     - an address with any of bits 31:16 set, or one that no row of the
       register and counter tables names (0x011C, lane counters 13 to 15 and
       global counters from 15 on included), read or written
   * - 2
     - busy
     - a write to a configuration register (C) while ``STATUS`` bit 5 is set
   * - 3
     - read only
     - a write to a read-only register (R) or a counter
   * - 4
     - out of range
     - a write to ``N_COLS``, ``N_LINES``, ``DWELL`` or ``OFFSET`` whose
       32-bit value lies outside the register's range, while the scan is not
       busy

A write with status 1, 2, 3 or 4 changes nothing. Status 2 comes before
status 4, so a write during a scan answers 2 whatever its value.

A resend request (opcode 3) has a 20-byte payload and no entries. It is
decided by the frame store under the rules of the specification's Frame store
section.

.. list-table:: Resend request and reply
   :header-rows: 1

   * - Bytes
     - Request
     - Reply
   * - 0-3
     - magic, opcode 3, tag
     - magic, 0x83, the tag
   * - 4-5
     - not checked
     - as in the request
   * - 6
     - not checked
     - status: 0 accepted, 1 refused (range not held in the frame store),
       2 busy (another resend is running)
   * - 7
     - not checked
     - zero
   * - 8-9
     - frame number f
     - as in the request
   * - 10-11
     - not used
     - as in the request
   * - 12-15
     - first position p
     - as in the request
   * - 16-19
     - number of results n
     - as in the request

Status 3 is not used. An accepted resend sends its results in resend packets
to ``HOST_IP`` and ``HOST_PORT``, like live results, and ends with an end
packet. The end packet has no results, bit 0 of byte 10 set and the first
position not sent in bytes 12-15, so the host knows where the resend stopped.
Resent results have no latency limit. They take the wire that live results,
replies and ARP replies leave.

Received frames
~~~~~~~~~~~~~~~

A frame is the bytes after the SFD up to the end of RX_DV, FCS included.
Every frame that is not taken below is dropped.

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
     - Counted at
   * - bad FCS, RX_ER on any byte, or cut short (any length)
     - dropped
     - 0x0430
   * - good FCS and shorter than 64 bytes, or 2,048 bytes or longer
     - dropped
     - no count
   * - RX_DV whose bytes before the SFD (0xD5) are not all 0x55
     - ignored up to the end of RX_DV
     - no count
   * - ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4,
       operation 1) to the broadcast or the own MAC address, with the target
       IP ``LOCAL_IP``
     - ARP reply, unless one is already waiting
     - no count
   * - IPv4 to the own MAC with version 4 and header length 5, the
       more-fragments flag and the fragment offset zero, a valid header
       checksum, protocol UDP, destination ``LOCAL_IP``, destination port
       21328, a UDP length equal to the IP total length minus 20, an IP total
       length of at least 28, and a frame long enough for that total length
     - taken as a request, see below
     - no count
   * - any other IPv4, ARP or other frame
     - dropped
     - no count

Source addresses and ports, the type of service, the don't-fragment flag and
the TTL are not checked. Bytes after the IP total length (Ethernet padding)
are ignored. A frame taken as a request is then checked as follows:

* A read or write request has opcode 1 or 2, 1 to 32 entries and a UDP
  payload of exactly 8 + 8 n bytes. A resend request has opcode 3 and a UDP
  payload of exactly 20 bytes.
* The magic must be 0x5053. An opcode byte with bit 7 set is not a request.
* A request that fails these checks is dropped and counted at 0x0438, and so
  is a well-formed request that finds two requests already held.

Requests are handled as follows:

* An address with any of bits 31:16 set is answered with status 1 and not
  accessed. Address bits 1:0 are ignored.
* Addresses 0x0100 to 0x011F are the eth-domain registers. They are handled
  in the Ethernet unit and never reach the core.

Sent frames
~~~~~~~~~~~

* IPv4 frames leave with the don't-fragment flag, a TTL of 64, a type of
  service of zero and a UDP checksum of zero.
* One IP identification counts every IPv4 frame sent, restarts at zero after
  every eth reset and wraps at 2^16. ARP replies do not use it.
* Frames shorter than 60 bytes before the FCS are padded with zeros, which the
  IP and UDP lengths do not include. At least 12 idle byte times separate
  frames.
* Result and resend packets go to ``HOST_MAC``, ``HOST_IP`` and
  ``HOST_PORT`` from ``LOCAL_MAC``, ``LOCAL_IP`` and port 21329. A reply goes
  to the source MAC, IP address and port of its request from ``LOCAL_MAC``,
  ``LOCAL_IP`` and port 21328. An ARP reply goes to the sender hardware
  address of the ARP request.
* Every address and port is taken from the registers when the frame starts.
* The 100 us flush is measured from the moment the packetizer takes the first
  result of a packet. Behind a backlog that take comes later than the moment
  the result left the merge.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Requests that meet in no row below act independently, and the order of their
effects is free.

.. list-table:: Register requests
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two register requests
     - Executed one at a time in arrival order, and answered in that order.
       A request takes its place at the first byte of its UDP payload and
       holds it until its reply has left, so up to two can be held. A
       request whose payload starts while two are held is dropped and
       counted at 0x0438, even when a place frees before its last byte.
   * - two entries of one request on the same address
     - Executed in order. The later write wins, and a read after a write
       returns the value written, as the field keeps it.
   * - a repeated request
     - Executed again. Reads have no side effects except the latch of a
       counter's or a stamp's high word, and command bits and ``MASK_DATA``
       writes act again, so a host that repeats requests should use writes
       that can be repeated.
   * - a configuration write during a scan
     - Refused with status 2 while ``STATUS`` bit 5 (scan busy) is set, and
       the register keeps its value. Every word from 0x0014 to 0x00C4 is a
       configuration register. Command, RW and eth registers are always
       taken. Counters and R registers answer 3 to a write.
   * - ``SCAN_CONTROL`` bit 0 and a configuration write in one request
     - Setting bit 0 sets ``STATUS`` bit 5 before the next entry runs, so a
       configuration write after it in the same request is refused.
   * - a counter low word and its high word
     - One latch serves every counter. A high-word read returns the high word
       of the last low-word read of any counter (zero after power-up), so the
       two reads belong next to each other in one request.
   * - a stamp's low and high word
     - Each stamp has its own latch. Reading the low word latches bits 35:32
       of the same value, and every read of that stamp's high word returns
       the latch until the low word is read again (zero after power-up). The
       two words are therefore one value, even when the stamp changes
       between the reads or other words are read between them.
   * - a counter read and ``COMMAND`` bit 2
     - No read returns a count from before the clear. Reads during the clear
       return zero, and pulses during it may or may not count.
   * - a write to ``LOCAL_IP`` or ``LOCAL_MAC_*``
     - Frames are compared with the address of the moment they arrive, so a
       frame that arrives during the write may be taken or dropped. The reply
       to the write is built when it is sent, so it leaves from the new
       address.
   * - a write to ``HOST_*`` and queued packets
     - Every live or resend packet that starts after the write goes to the
       new host, also when its results were queued before.

.. list-table:: Commands and resets
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - several ``COMMAND`` bits in one write
     - They act in the same core_clk cycle. Where the order matters, they are
       written in separate entries.
   * - eth soft reset (``COMMAND`` bit 9) and its own request
     - Never answered. The reset reaches the Ethernet unit before the reply,
       which it drops with every other waiting reply. Its later entries and a
       request waiting behind it are not executed. The write is confirmed by
       the next live or resend packet, whose sequence number restarts at 0,
       or by any later request. Repeating the write after a time-out only
       resets the Ethernet unit again.
   * - a request during an eth reset
     - Frames that arrive during the reset are lost without a count. Waiting
       requests and replies are dropped. An access that has reached the core
       completes there, but its reply is lost. A frame whose preamble starts
       in the first receive cycle after the reset is received normally.
   * - an eth reset and frames on the wire
     - A frame on the wire is cut, so the host sees a bad FCS. Queued live
       and resend packets are dropped.
   * - core soft reset (``COMMAND`` bit 8) and register requests
     - Register accesses, including the one that wrote the bit, are answered
       normally, and no register changes. Configuration writes are refused
       at least until the slots have been cleared (``STATUS`` bits 5 and 7,
       about 23 us).
   * - a core reset and results
     - Positions that were open are never sent. Results already in the
       Ethernet unit and the frame store are sent and written. A result that
       has not left the merge when the reset begins is neither sent nor
       written, because the two units take a result in the same cycle or not
       at all. The frame number restarts at zero.
   * - T0 (``COMMAND`` bit 0) while a scan runs
     - T0 makes the time base invalid for 16 time_clk cycles, which the core
       takes as a time-base loss. The frame is aborted and every open
       position is flushed with its incomplete flag, as the specification's
       Resets section says for a time_clk reset.
   * - retrain (``COMMAND`` bits 7:4) and the link
     - Acts only on a link that is up. It takes the link down as a link-down
       event (counted, stamped, positions flagged) and retrains it. It is
       ignored while the link is down or training.
   * - ``SCAN_CONTROL`` bit 0 written to 0
     - When it was 1, a stop like ``COMMAND`` bit 1. Otherwise nothing
       happens.

.. list-table:: Resends
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two resend requests
     - The second is answered busy while the first runs. A resend runs from
       its acceptance until the store has queued its end packet.
   * - a resend request and the previous resend's end packet
     - A request can be accepted while the previous end packet still waits.
       The previous resend's packets, its end packet and the new resend's
       packets leave in that order. The reply to the new request can leave
       before the previous end packet.
   * - a resend request and the writer
     - The request is decided against the writer position of one sdram_clk
       edge. A result written after that edge is not part of the answer,
       even if it closes the requested range, so the request is refused.
   * - a resend against the writer
     - Every SDRAM read is checked against the writes already issued, so a
       resend that the writer overtakes is cut short. Its end packet has bit 1
       of byte 10 set and says from which position.
   * - a resend and an SDRAM reset
     - The resend stops without its end packet. Results already read may
       still leave, and a packet left open leaves by the 100 us flush.
   * - a resend request during an SDRAM reset
     - It waits until the reset ends and is then refused, as is a request in
       the power-up sequence that follows (``STATUS`` bit 9 low, about
       200 us).
   * - a resend and an eth reset
     - Queued resend packets, and the items that wait in the crossing or
       reach it during the reset, are dropped. The host sees a gap, and the
       end packet can be lost with them. The resend runs on, and later
       requests are answered busy until it ends.
   * - a resend request and an eth reset
     - A resend runs only once its accepted reply has left the image. A
       request that the reset meets before the reply's last byte is dropped.
       It gets no reply, sends no packet and is not counted as accepted, and
       the next request is decided afresh. A request whose reply has left
       runs, and the reset gaps its packets as in the row above. A host that
       gets no reply asks again.
   * - the reply to an accepted request and its first packet
     - The store starts reading when the reply has left, so the reply leaves
       ahead of every packet of its resend.
   * - a resend and ``STORE_CONTROL`` bit 0
     - The resend reads on while the store is held.
   * - a resend request after a core reset
     - Frame numbers restart at zero, and a request reaches the newest
       segment stored for its frame number.

.. list-table:: Transmit order
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - live results, register replies, ARP replies and resend packets
     - Sent in that order of priority. Within each kind the order is kept.
       A frame already on the wire is never interrupted, except by an eth
       reset.
   * - an ARP request while an ARP reply waits
     - The second request is ignored. Only one ARP reply can wait.
   * - an ARP request during a resend
     - The ARP reply leaves after the live packets and replies that wait,
       and ahead of the next resend packet.
   * - a reply and result packets
     - A reply says nothing about results. Results closed before an access
       can leave after its reply.
   * - a core reset and the Ethernet unit
     - Register accesses and queued results in the Ethernet unit are not
       touched.
   * - an eth reset and results
     - Queued packets and results are dropped. Results offered while the eth
       side is in reset, or while its crossing restarts after one (well under
       1 us), are counted at 0x0420.
   * - results from the merge and a full wire
     - The Ethernet unit queues up to 2,048 results behind its packet ring of
       256 and sends every one of them, including the whole flush after a
       time-base loss. Results are never dropped for want of room in a scan
       whose lines are not cut short.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. A
write keeps the bits of the field and drops the others, and a read returns
the field with the unused bits zero. Signed fields are written as 32-bit two's
complement and read back sign extended, so a value outside the field's range
is cut to the field. ``N_COLS``, ``N_LINES``, ``DWELL`` and ``OFFSET`` are
checked on the whole 32-bit value, and a write outside the range of the table
answers 4 and changes nothing. The other ranges in the table are not checked.
A value outside them is kept as written, and what the scan then does is not
defined, so a testbench never writes one.

The pixel mask has no defined contents after power-up, so the host writes all
of it (2,048 words per chip) before the first scan. The mask cannot be read
back.

Configuration registers (C) can be written only while ``STATUS`` bit 5 is
clear. Command registers (W1) act on a written 1 and read as zero, and their
other bits are ignored. Every register resets only at power-up, except where
the reset column says otherwise, and soft resets change no RW, C or W1
register and no counter. Registers marked live show the state of their inputs
at the read.

``STATUS`` bit 5 (scan busy) is set while ``SCAN_CONTROL`` bit 0 is set,
while a frame is armed or running, until every opened position has retired
after a stop or a frame's end (about 220 us), during a core reset and the
slot clear after it, and from power-up until that clear has ended.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x50535445
     - core
     - constant
   * - 0x0004
     - ``VERSION``
     - R
     - 0x00010001
     - core
     - format version, 0x00010000 for the image without the
       segmented-detector mode
   * - 0x0008
     - ``STATUS``
     - R
     - live
     - core
     - 3:0 link up per chip, 4 scan active (from a frame marker until the
       frame is aborted or disarmed, or until 1,024 ticks after its last line
       has ended), 5 scan busy, 6 PLL locks (reads 1), 7 slots and bucket
       rings being cleared after a core reset or power-up, 8 time base
       valid, 9 store ready (set while the SDRAM is initialized and the frame
       table cleared, whatever ``STORE_CONTROL`` holds), 10 resend running
   * - 0x000C
     - ``COMMAND``
     - W1
     - 0
     - core
     - 0 issue T0, 1 abort scan, 2 clear counters, 7:4 retrain chip k,
       8 core soft reset, 9 eth soft reset, 10 sdram soft reset
   * - 0x0010
     - ``SCAN_CONTROL``
     - RW
     - 0
     - core
     - 0 enable; writing 0 when it was 1 stops the scan
   * - 0x0014
     - ``N_COLS``
     - C
     - 256
     - core
     - 1 to 1024, field 10:0, other values answer 4
   * - 0x0018
     - ``N_LINES``
     - C
     - 256
     - core
     - 1 to 1024, field 10:0, other values answer 4
   * - 0x001C
     - ``DWELL``
     - C
     - 128
     - core
     - ticks, 128 to 32,000, field 14:0, other values answer 4
   * - 0x0020
     - ``OFFSET``
     - C
     - 0
     - core
     - ticks, 0 to 65,535, field 15:0, other values answer 4
   * - 0x0024, 0x0028
     - ``CENTER_X``, ``CENTER_Y``
     - C
     - 2048
     - core
     - 13 bits, eighth pixels
   * - 0x002C .. 0x0038
     - ``A11``, ``A12``, ``A21``, ``A22``
     - C
     - 65536, 0, 0, 65536
     - core
     - signed 18 bits, 2^-16
   * - 0x003C
     - ``DETECTOR_MODE``
     - C
     - 0
     - core
     - 0 segmented-detector mode (ring 4 counts), the other bits read as
       zero
   * - 0x0040 .. 0x004C
     - ``RING_INNER0`` .. ``3``
     - C
     - 0
     - core
     - 32 bits, eighth pixels squared
   * - 0x0050 .. 0x005C
     - ``RING_OUTER0`` .. ``3``
     - C
     - 0
     - core
     - 32 bits
   * - 0x0060 .. 0x0074
     - ``DESCAN_X0`` .. ``5``
     - C
     - 0
     - core
     - signed 24 bits, d0 to d5 for x
   * - 0x0078 .. 0x008C
     - ``DESCAN_Y0`` .. ``5``
     - C
     - 0
     - core
     - signed 24 bits, d0 to d5 for y
   * - 0x0090, 0x0094
     - ``ROT_COS``, ``ROT_SIN``
     - C
     - 65536, 0
     - core
     - signed 18 bits, 2^-16
   * - 0x0098
     - ``RING_INNER4``
     - C
     - 0
     - core
     - 32 bits, eighth pixels squared, ring 4 of the segmented-detector mode
   * - 0x009C
     - ``RING_OUTER4``
     - C
     - 0
     - core
     - 32 bits
   * - 0x00A0 .. 0x00AC
     - ``CHIP_ORIENT0`` .. ``3``
     - C
     - 0
     - core
     - 2:0 orientation code
   * - 0x00B0 .. 0x00BC
     - ``CHIP_OFFSET0`` .. ``3``
     - C
     - 0
     - core
     - 11:0 offset_x, 27:16 offset_y, eighth pixels
   * - 0x00C0
     - ``MASK_ADDRESS``
     - C
     - 0
     - core
     - 12:11 chip, 10:0 word of the next ``MASK_DATA`` write, which advances
       it; reads back that next word
   * - 0x00C4
     - ``MASK_DATA``
     - C
     - 0
     - core
     - 32 mask bits, bit b for pixel address 32 word + b; reads back the
       last word written. The address wraps from chip 3 word 2047 to chip 0
       word 0
   * - 0x0100, 0x0104
     - ``LOCAL_MAC_HIGH``, ``LOCAL_MAC_LOW``
     - RW
     - 0x0200, 0x00000001
     - eth
     - 15:0 and 31:0 of the image's MAC address
   * - 0x0108
     - ``LOCAL_IP``
     - RW
     - 0xC0A8010A
     - eth
     - image IPv4 address
   * - 0x010C, 0x0110
     - ``HOST_MAC_HIGH``, ``HOST_MAC_LOW``
     - RW
     - 0xFFFF, 0xFFFFFFFF
     - eth
     - destination MAC of result packets
   * - 0x0114
     - ``HOST_IP``
     - RW
     - 0xC0A80101
     - eth
     - destination IPv4 address of result packets
   * - 0x0118
     - ``HOST_PORT``
     - RW
     - 21330
     - eth
     - destination UDP port of result packets, field 15:0
   * - 0x0180, 0x0184
     - ``T0_LOAD_LOW``, ``T0_LOAD_HIGH``
     - RW
     - 0
     - core
     - 36-bit value that T0 loads into the time base, bits 31:0 and 35:32;
       zero in operation, set by testbenches to place the time wrap inside a
       short scan. The time base ignores bits 1:0, which read back as written
   * - 0x0188
     - ``STORE_WRITE_POSITION``
     - R
     - 0
     - sdram
     - writer position w modulo 2^32, the results written to the frame store
       since its last reset; 0 while the SDRAM domain is in reset. A core
       reset does not change it, because the store keeps its contents over a
       core reset and register reads are answered through it
   * - 0x018C
     - ``STORE_OLDEST``
     - R
     - 0
     - sdram
     - oldest writer position still held: 0 until 2^21 results have been
       written since the SDRAM reset, then w - 2^21 modulo 2^32, also after w
       wraps. Follows w through a core reset like ``STORE_WRITE_POSITION``
   * - 0x0190
     - ``STORE_CONTROL``
     - RW
     - 0
     - core
     - 0 hold the frame store (a diagnostic): results are dropped and no
       SDRAM write is issued; the other bits read as zero
   * - 0x0140 + 8 k
     - ``LINK_DOWN_STAMP`` k
     - R
     - 0
     - core
     - 36-bit stamp D of the last link-down of chip k, bits 31:0, then
       bits 35:32 at the next address, latched by the low-word read
   * - 0x0160 + 8 k
     - ``LINK_UP_STAMP`` k
     - R
     - 0
     - core
     - 36-bit stamp U of the last relock of chip k, as above

The eth registers belong to the eth power-up reset and keep their values over
an eth soft reset. ``STATUS`` bits 9 and 10 and the two store registers come
from the sdram domain through synchronizers and lag it by a few core_clk
cycles.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Command
     - What it does
   * - 0
     - T0
     - pulses ``t0_p`` and loads ``T0_LOAD`` into the time base; ``STATUS``
       bit 8 is low for about 100 ns meanwhile, and stays low from power-up
       until the first T0
   * - 1
     - abort scan
     - stops the running frame as the specification's Frames section says;
       the scan stays enabled
   * - 2
     - clear counters
     - zeroes every counter of the tables below
   * - 7:4
     - retrain chip k
     - takes the link of chip k down and retrains it (see Where requests
       meet)
   * - 8
     - core soft reset
     - resets the core domain for about 0.2 us, then the slots are cleared
       for 23 us
   * - 9
     - eth soft reset
     - resets the Ethernet unit for about 0.15 us
   * - 10
     - sdram soft reset
     - resets the SDRAM domain for about 0.2 us, then the SDRAM runs its
       200 us power-up sequence

The time_clk domain has no soft reset. The specification's Resets section
gives what each reset does.

Counters
~~~~~~~~

Counters start at 0x0200 and take 8 bytes each. Lane counters are at
0x0200 + 0x80 k + 8 n for chip k and counter n. Global counters start at
0x0400. All are in the core domain except where noted.

Counters are 48 bits wide, never saturate and wrap at 2^48. The low word is
at the counter's address and bits 47:32 at the next one. Reading the low word
latches the high word of the same value, which the next read of any high
word returns. ``COMMAND`` bit 2 clears them all. Only that command and a
power-up reset clear them, and no soft reset does.

A counter includes every pulse that came more than 136 core_clk cycles before
the read (272 in the first 272 cycles after a clear or a power-up reset), and
none after its response. Pulses during a clear may or may not count; every
later pulse counts, and no read returns a count from before the clear. Seen
at the pins, a read includes every event more than 2 us before the read
request arrived, and more than 4 us before it when a clear or a power-up reset
came within the last 4 us. Events of the eth and sdram domains are within
these bounds. For a lane counter the event is the word's arrival at the pins,
and the specification's closure bound L (20 us) is added.

.. list-table::
   :header-rows: 1

   * - n
     - Lane counter
   * - 0
     - events taken from the link
   * - 1
     - too late
   * - 2
     - early
   * - 3
     - masked
   * - 4
     - outside every position
   * - 5
     - binned
   * - 6
     - late after closure (must stay zero)
   * - 7
     - slot overrun
   * - 8
     - CRC blocks failed
   * - 9
     - malformed words
   * - 10
     - link-down events
   * - 11
     - taint windows merged because the list was full
   * - 12
     - blocks dropped because the burst buffer was full

Failed blocks are counted as they are reported. Failed blocks that are folded
into one report while the report FIFO is full (the specification, section
Blocks and faults) count once, at counter 12 when every one of them was
dropped for a full burst buffer and at counter 8 otherwise. The fourth failed
block in a row, which takes the link down, is reported and counted at
counter 8. Blocks dropped while the link is down or retraining are not
counted.

.. list-table::
   :header-rows: 1

   * - Address
     - Global counter
   * - 0x0400
     - positions retired
   * - 0x0408
     - frames started (at the first line of a frame)
   * - 0x0410
     - frames aborted (a stop, a frame marker or a time-base loss that cut a
       running frame short, but not a core reset)
   * - 0x0418
     - line markers ignored (extra or glitch), counted only while the scan is
       enabled, the time base valid and the slots cleared
   * - 0x0420
     - results dropped by the Ethernet unit, offered while its eth side is in
       reset or restarting after one, or while its queue of 2,048 is full
       (results above the wire's 7.38 M/s for at least 530 us)
   * - 0x0428
     - live result packets sent (resend and end packets not included)
   * - 0x0430
     - frames received with a bad FCS, RX_ER or cut short
   * - 0x0438
     - requests dropped (bad format or full buffer)
   * - 0x0440
     - merge inputs out of step (must stay zero)
   * - 0x0448
     - results dropped by the frame store (input FIFO full, writes held, or
       SDRAM in reset or its power-up sequence)
   * - 0x0450
     - resend requests accepted and run (an accepted request dropped by an
       eth reset before its reply has left is not counted)
   * - 0x0458
     - resend requests refused
   * - 0x0460
     - resend requests answered busy
   * - 0x0468
     - resends cut short by the writer
   * - 0x0470
     - SDRAM refresh intervals above 7.8125 us (must stay zero)

Counters 0x0428 to 0x0438 count events of the eth domain and stop counting
while it is in reset. Counters 0x0450 to 0x0470 count events of the sdram
domain and stop counting while it is in reset. Counters 0x0420 and 0x0448 are
counted where the results are offered, so they go on counting through those
resets.

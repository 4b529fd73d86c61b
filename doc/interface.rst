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

Host protocol
-------------

The image answers ARP requests for its own IPv4 address and drops every
other frame that is not IPv4 UDP to its own address and control port. Frames
with a bad FCS are dropped and counted. It never sends ARP requests, so the
host's MAC and IP address and its result port are registers. UDP checksums
are sent as zero and not checked on receipt.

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
     - packet sequence number, counted separately for live and resend packets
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

The reply has the same layout. In each entry of the reply the top byte of the
address field holds the status (0 done, 1 no such register, 2 busy, 3 read
only) and the data field holds the value read, or the value written.
Entries are executed in order, each before the next. A request with a bad
magic, opcode or length is dropped and counted.

A resend request (opcode 3) carries, instead of entries, the frame number
(bytes 8-9), the first position (bytes 12-15) and the number of results
(bytes 16-19). The reply repeats the request and carries a status in byte 6:
0 accepted, 1 refused (range not held in the frame store), 2 busy (another
resend is running). Status 3 is not used. The rules that decide the status
are in the specification's Frame store section. An accepted resend sends its
results in resend packets to ``HOST_IP`` and ``HOST_PORT``, like live
results, and ends with an end packet. The end packet has no results, bit 0 of
byte 10 set and the first position not sent in bytes 12-15, so the host
knows where the resend stopped.

Acceptance rules
~~~~~~~~~~~~~~~~

* A read or write request has 1 to 32 entries and a UDP payload of exactly
  8 + 8 n bytes. A resend request has exactly 20 bytes. Anything else is
  dropped and counted.
* An address with any of bits 31:16 set is answered with status 1 and not
  accessed. Address bits 1:0 are ignored.
* IPv4 frames are taken only with a 20-byte header, no fragmentation, a valid
  header checksum and a UDP length equal to the IP total length minus 20.
  ARP requests are taken when sent to the broadcast or the image's own MAC
  address. Frames shorter than 64 bytes are dropped without a count. RX_ER
  and frames cut short count as FCS errors.
* Frames leave with the don't-fragment flag and a TTL of 64. The packet
  sequence number and the IP identification restart at zero after every
  Ethernet reset.
* The 100 us flush is measured from the moment the packetizer takes the first
  result of a packet.
* A reply is built when it is sent, so a request that writes ``LOCAL_IP`` or
  the local MAC address is answered from the new address.
* ``eth_rst_n`` stays low for 10 ms after power-up (an assumption until the
  PHY data sheet is known) and is not touched by soft resets.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Two register requests: executed one at a time in arrival order. Up to two
  requests wait in the receive buffer, a third is dropped and counted.
* A repeated register request is executed again. Reads have no side effects
  except the latch of a 48-bit counter's upper half, and command bits act
  again, so a host that repeats requests should use writes that can be
  repeated.
* A register write during a scan: configuration registers are refused with
  status 2 while ``STATUS`` bit 5 (scan busy) is set, and keep their values.
  An unmapped address inside the configuration range answers 1 whether the
  scan is busy or not. Command registers are always taken. Counters are read
  only and answer 3 to a write.
* Two resend requests: the second is answered busy while the first runs. A
  resend runs from its acceptance until the store has queued its end packet.
* A resend request and the writer: the request is decided against the writer
  position of one sdram_clk edge. A result written after that edge is not
  part of the answer, even if it closes the requested range, so the request
  is refused.
* The reply to an accepted resend request and the resend's first packets
  can leave in either order.
* A resend against the writer: every SDRAM read is checked against the writes
  already issued, so a resend that the writer overtakes is cut short and its
  end packet has bit 1 of byte 10 set and says from which position.
* A resend and an SDRAM reset: the resend stops without its end packet. A
  request during the reset waits until the reset ends; a request in the
  power-up sequence that follows is refused.
* Live results, register replies, ARP replies and resend packets: sent in
  that order of priority, and a frame already on the wire is never
  interrupted. Only one
  ARP reply can wait; a second ARP request meanwhile is ignored.
* A core reset alone leaves register accesses and queued results in the
  Ethernet unit alone. An Ethernet reset drops queued packets; results that
  the crossing cannot take while it is in reset are counted at 0x0420.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4.
Signed fields are written as 32-bit two's complement and read back sign
extended. The pixel mask has no defined contents after power-up, so the host
writes all of it (2,048 words per chip) before the first scan.
Configuration registers (C) can be written only while the scan is idle.
Command registers (W1) act on a written 1 and read as zero. Counters are 48
bits; reading the low word latches the high word of the same value, which is
read at the next address. A counter includes every pulse that came more than
136 core_clk cycles before the read (272 in the first 272 cycles after a
clear or a power-up reset), and none after its response. Pulses during a clear
may or may not count; every later pulse counts, and no read returns a count
from before the clear. Every register resets only at power-up, except where the reset
column says otherwise.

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
     - 0x00010000
     - core
     - format version
   * - 0x0008
     - ``STATUS``
     - R
     - 0
     - core
     - 3:0 link up per chip, 4 scan active, 5 scan busy, 6 PLL locks,
       7 slots and bucket rings being cleared after a core reset, 8 time
       base valid, 9 store ready (SDRAM initialized and the store taking
       results), 10 resend running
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
     - 0 enable; writing 0 while a frame runs aborts it
   * - 0x0014
     - ``N_COLS``
     - C
     - 256
     - core
     - 1 to 1024
   * - 0x0018
     - ``N_LINES``
     - C
     - 256
     - core
     - 1 to 1024
   * - 0x001C
     - ``DWELL``
     - C
     - 128
     - core
     - ticks, 128 to 32,000
   * - 0x0020
     - ``OFFSET``
     - C
     - 0
     - core
     - ticks, 0 to 65,535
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
     - 12:11 chip, 10:0 word; advances after each ``MASK_DATA`` write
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
     - destination UDP port of result packets
   * - 0x0180, 0x0184
     - ``T0_LOAD_LOW``, ``T0_LOAD_HIGH``
     - RW
     - 0
     - core
     - 36-bit value that T0 loads into the time base; zero in operation,
       set by testbenches to place the time wrap inside a short scan
   * - 0x0188
     - ``STORE_WRITE_POSITION``
     - R
     - 0
     - sdram
     - writer position w, the results written to the frame store since its
       last reset
   * - 0x018C
     - ``STORE_OLDEST``
     - R
     - 0
     - sdram
     - oldest writer position still held, max(0, w - 2^21)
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
     - 36-bit stamp D of the last link-down of chip k, low word then high
   * - 0x0160 + 8 k
     - ``LINK_UP_STAMP`` k
     - R
     - 0
     - core
     - 36-bit stamp U of the last relock of chip k

Counters
~~~~~~~~

Counters start at 0x0200 and take 8 bytes each. Lane counters are at
0x0200 + 0x80 k + 8 n for chip k and counter n. Global counters start at
0x0400. All are in the core domain except where noted; ``COMMAND`` bit 2
clears them all.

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

.. list-table::
   :header-rows: 1

   * - Address
     - Global counter
   * - 0x0400
     - positions retired
   * - 0x0408
     - frames started
   * - 0x0410
     - frames aborted
   * - 0x0418
     - line markers ignored (extra or glitch)
   * - 0x0420
     - results dropped while the MAC was in reset
   * - 0x0428
     - result packets sent
   * - 0x0430
     - frames received with a bad FCS, RX_ER or cut short
   * - 0x0438
     - requests dropped (bad format or full buffer)
   * - 0x0440
     - merge inputs out of step (must stay zero)
   * - 0x0448
     - results dropped by the frame store (input FIFO full, writes held or
       SDRAM in reset)
   * - 0x0450
     - resend requests accepted
   * - 0x0458
     - resend requests refused
   * - 0x0460
     - resend requests answered busy
   * - 0x0468
     - resends cut short by the writer
   * - 0x0470
     - SDRAM refresh intervals above 7.8125 us (must stay zero)

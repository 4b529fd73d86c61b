"""Ethernet, ARP, IPv4 and UDP frames built and parsed byte by byte for the eth unit tests."""
import struct
import zlib

BROADCAST = bytes([0xFF] * 6)
CONTROL_PORT = 0x5350
RESULT_PORT = 0x5351
MIN_FRAME = 60

# Register reset values from the interface document.
ETH_REGISTERS = {
    0x0100: 0x0200,
    0x0104: 0x00000001,
    0x0108: 0xC0A8010A,
    0x010C: 0xFFFF,
    0x0110: 0xFFFFFFFF,
    0x0114: 0xC0A80101,
    0x0118: 21330,
}


def mac_bytes(value):
    return value.to_bytes(6, "big")


def ip_bytes(value):
    return value.to_bytes(4, "big")


def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def ones_sum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_checksum(header):
    return (~ones_sum(header)) & 0xFFFF


def ethernet(destination, source, ethertype, payload, pad=True, bad_fcs=False):
    body = destination + source + struct.pack(">H", ethertype) + payload
    if pad and len(body) < MIN_FRAME:
        body += bytes(MIN_FRAME - len(body))
    check = fcs(body)
    if bad_fcs:
        check = bytes([check[0] ^ 0x01]) + check[1:]
    return body + check


def ipv4_udp(source_ip, destination_ip, source_port, destination_port, payload, bad_checksum=False,
             fragment=0, options=b""):
    udp = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    ihl = 5 + len(options) // 4
    header = struct.pack(">BBHHHBBH", 0x40 | ihl, 0, 4 * ihl + len(udp), 0x1234, fragment, 64, 17, 0)
    header += ip_bytes(source_ip) + ip_bytes(destination_ip) + options
    checksum = ip_checksum(header)
    if bad_checksum:
        checksum ^= 0x0100
    header = header[:10] + struct.pack(">H", checksum) + header[12:]
    return header + udp


def arp_request(sender_mac, sender_ip, target_ip):
    return struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + sender_mac + ip_bytes(sender_ip) + bytes(6) + \
        ip_bytes(target_ip)


def register_request(opcode, tag, entries, count=None):
    count = len(entries) if count is None else count
    body = struct.pack(">HBBHH", 0x5053, opcode, tag, count, 0)
    for address, data in entries:
        body += struct.pack(">II", address, data)
    return body


def resend_request(tag, frame, position, number, entries=0, spare=0, length=20):
    """Bytes 4-5 and 10-11 carry no field of the resend request and are sent as given. A length other than
    20 cuts the request short or pads it with zeros."""
    body = struct.pack(">HBBHHHHII", 0x5053, 3, tag, entries, 0, frame, spare, position, number)
    return body[:length] + bytes(max(0, length - len(body)))


class Frame:
    """A captured frame split into its layers; fields are None when a layer is absent."""

    def __init__(self, data):
        self.data = data
        self.body = data[:-4]
        self.fcs_ok = len(data) >= 4 and fcs(self.body) == data[-4:]
        self.destination = self.body[0:6]
        self.source = self.body[6:12]
        self.ethertype = struct.unpack(">H", self.body[12:14])[0] if len(self.body) >= 14 else None
        self.arp = None
        self.ip = None
        self.udp = None
        self.payload = None
        if self.ethertype == 0x0806 and len(self.body) >= 42:
            self.arp = self.body[14:42]
        if self.ethertype == 0x0800 and len(self.body) >= 34:
            self.ip = self.body[14:34]
            total = struct.unpack(">H", self.ip[2:4])[0]
            if len(self.body) >= 14 + total and total >= 28:
                self.udp = self.body[34:42]
                self.payload = self.body[42:14 + total]
                self.padding = self.body[14 + total:]
            else:
                self.padding = b""
        else:
            self.padding = b""

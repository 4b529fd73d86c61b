"""Writes the stimulus files and the expectations of one eth test scenario."""
import argparse
import json
import os
import random
import sys

from eth_frames import (BROADCAST, CONTROL_PORT, arp_request, ethernet, ip_bytes, ipv4_udp, mac_bytes,
                        register_request, resend_request)

HOST_MAC = 0x0011_2233_4455
HOST_IP = 0xC0A8_0101
HOST_SOURCE_PORT = 40000
LOCAL_MAC = 0x0200_0000_0001
LOCAL_IP = 0xC0A8_010A
OTHER_IP = 0xC0A8_0163

ETH_RESET = 1
CORE_RESET = 2
END = 3
STORE_RESET = 4

END_MARKER = 1
CUT = 2


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.frames = []
        self.results = []
        self.events = []
        self.statuses = []
        self.items = []
        self.local_ip = LOCAL_IP
        self.notes = {}

    # FRAMES
    def frame(self, time_us, data, outcome, flags=0, request=None, kind="other"):
        self.frames.append({"time_ns": int(round(time_us * 1000)), "flags": flags, "data": data.hex(),
                            "outcome": outcome, "request": request, "kind": kind})

    def request(self, time_us, opcode, entries=None, tag=None, outcome="reply", flags=0, destination_ip=None,
                destination_mac=LOCAL_MAC, bad_fcs=False, bad_checksum=False, count=None, magic=None,
                resend=None, port=CONTROL_PORT, fragment=0, options=b"", status=None, length=20):
        tag = self.random.randrange(256) if tag is None else tag
        if opcode == 3:
            payload = resend_request(tag, *resend, length=length)

            # The store stand-in answers every request passed on, in arrival order, after the given delay in
            # eth_clk cycles. A third element keeps the answer over an eth reset.
            if outcome in ("reply", "maybe"):
                if status is None:
                    raise ValueError(f"resend request at {time_us} us needs the status the store returns")
                delay, value, keep = (tuple(status) + (False,))[:3]
                self.statuses.append((int(round(time_us * 1000)), delay, value, int(keep)))
        else:
            payload = register_request(opcode, tag, entries, count)
        if magic is not None:
            payload = magic.to_bytes(2, "big") + payload[2:]
        destination_ip = self.local_ip if destination_ip is None else destination_ip
        packet = ipv4_udp(HOST_IP, destination_ip, HOST_SOURCE_PORT, port, payload, bad_checksum, fragment,
                          options)
        data = ethernet(mac_bytes(destination_mac), mac_bytes(HOST_MAC), 0x0800, packet, bad_fcs=bad_fcs)
        request = {"opcode": opcode, "tag": tag, "payload": payload.hex(), "entries": entries,
                   "mac": HOST_MAC, "ip": HOST_IP, "port": HOST_SOURCE_PORT}
        self.frame(time_us, data, outcome, flags, request, "request")

    def arp(self, time_us, target_ip, outcome, destination_mac=None):
        destination = BROADCAST if destination_mac is None else mac_bytes(destination_mac)
        data = ethernet(destination, mac_bytes(HOST_MAC), 0x0806, arp_request(mac_bytes(HOST_MAC), HOST_IP, target_ip))
        self.frame(time_us, data, outcome, request={"mac": HOST_MAC, "ip": HOST_IP}, kind="arp")

    # RESULTS
    def result(self, time_us, frame, position, flags=0):
        words = [self.random.getrandbits(32) for _ in range(4)]
        self.results.append((int(round(time_us * 1000)), flags, frame, position, words))

    def result_run(self, start_us, spacing_ns, frame, first, count):
        for index in range(count):
            self.result(start_us + index * spacing_ns / 1000.0, frame, first + index)
        return start_us + count * spacing_ns / 1000.0

    # RESEND ITEMS FROM THE STORE
    def item(self, time_us, frame, position, flags=0):
        words = [0] * 4 if flags & END_MARKER else [self.random.getrandbits(32) for _ in range(4)]
        self.items.append((int(round(time_us * 1000)), flags, frame, position, words))

    def item_run(self, start_us, frame, first, count, spacing_ns=0):
        """Items of consecutive positions. With no spacing they are all due at once and go as fast as the
        unit takes them."""
        for index in range(count):
            self.item(start_us + index * spacing_ns / 1000.0, frame, first + index)
        return start_us + count * spacing_ns / 1000.0

    def end_marker(self, time_us, frame, position, cut=False):
        self.item(time_us, frame, position, END_MARKER | (CUT if cut else 0))

    def event(self, time_us, kind, cycles=0):
        self.events.append((int(round(time_us * 1000)), kind, cycles))

    # OUTPUT
    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        self.frames.sort(key=lambda frame: frame["time_ns"])
        self.results.sort(key=lambda result: result[0])
        with open(os.path.join(directory, "frames.txt"), "w") as output:
            for frame in self.frames:
                data = bytes.fromhex(frame["data"])
                output.write(f"{frame['time_ns']} {frame['flags']} {len(data)}\n")
                for start in range(0, len(data), 32):
                    output.write(" ".join(f"{value:02x}" for value in data[start:start + 32]) + "\n")
        with open(os.path.join(directory, "results.txt"), "w") as output:
            for time_ns, flags, frame, position, words in self.results:
                output.write(f"{time_ns} {flags} {frame:04x} {position:05x} " +
                             " ".join(f"{word:08x}" for word in words) + "\n")
        with open(os.path.join(directory, "events.txt"), "w") as output:
            for time_ns, kind, cycles in sorted(self.events):
                output.write(f"{time_ns} {kind} {cycles}\n")
        self.statuses.sort(key=lambda status: status[0])
        with open(os.path.join(directory, "store_status.txt"), "w") as output:
            for _, delay, status, keep in self.statuses:
                output.write(f"{delay} {status} {keep}\n")
        with open(os.path.join(directory, "store_items.txt"), "w") as output:
            for time_ns, flags, frame, position, words in self.items:
                output.write(f"{time_ns} {flags} {frame:04x} {position:05x} " +
                             " ".join(f"{word:08x}" for word in words) + "\n")
        expect = {"name": self.name, "frames": self.frames, "notes": self.notes,
                  "statuses": [[delay, status, keep] for _, delay, status, keep in self.statuses],
                  "items": [[time_ns, flags, frame, position, [f"{word:08x}" for word in words]]
                            for time_ns, flags, frame, position, words in self.items],
                  "results": [[time_ns, flags, frame, position, [f"{word:08x}" for word in words]]
                              for time_ns, flags, frame, position, words in self.results],
                  "events": sorted(self.events)}
        with open(os.path.join(directory, "expect.json"), "w") as output:
            json.dump(expect, output)


# SCENARIOS
def protocol(scenario, parameters):
    core_entries = [(0x0040 + 4 * index, 0x5A000000 + index) for index in range(32)]

    scenario.arp(10, LOCAL_IP, "arp_reply")
    scenario.arp(14, OTHER_IP, "none")
    scenario.request(20, 2, [(0x0118, 0x6001), (0x0010, 0x11111111), (0x0000, 0x1), (0x0184, 0x2),
                             (0x0800, 0x3), (0x011C, 0x4), (0x00010040, 0x5), (0x0016, 0x22222222),
                             (0x0110, 0xA1B2C3D4), (0x010C, 0x12345678)])
    scenario.request(40, 1, [(address, 0) for address in
                             (0x0000, 0x0010, 0x0014, 0x0018, 0x0100, 0x0104, 0x0108, 0x010C, 0x0110, 0x0114,
                              0x0118, 0x011C, 0x0184, 0x0900, 0x01000000, 0x0103)])
    read_one = [(0x0010, 0)]
    scenario.request(60, 1, read_one, outcome="fcs", bad_fcs=True)
    scenario.request(63, 1, read_one, outcome="fcs", flags=2)
    scenario.request(66, 1, read_one, outcome="none", destination_ip=OTHER_IP)
    scenario.request(69, 1, read_one, outcome="none", destination_mac=0x0200_0000_0002)
    scenario.request(72, 1, read_one, outcome="none", bad_checksum=True)
    scenario.request(75, 1, read_one, outcome="none", options=bytes(4))
    scenario.request(78, 1, read_one, outcome="none", fragment=0x2000)
    scenario.request(81, 1, read_one, outcome="none", port=CONTROL_PORT + 2)
    scenario.request(84, 1, read_one, outcome="dropped", magic=0x5052)
    scenario.request(87, 4, read_one, outcome="dropped")
    scenario.request(90, 1, [(0x0010, 0), (0x0014, 0), (0x0018, 0)], count=2, outcome="dropped")
    scenario.request(93, 1, [], outcome="dropped")
    scenario.request(96, 1, [(0x0004 * (index % 60), 0) for index in range(33)], outcome="dropped")
    scenario.request(99, 3, resend=(7, 1234, 88), status=(10, 1))

    # Three long requests back to back. Each core entry takes about 0.2 us, so the first still
    # holds its slot when the third arrives and the third is dropped.
    scenario.request(102, 2, core_entries)
    scenario.request(102, 1, [(address, 0) for address, _ in core_entries])
    scenario.request(102, 1, [(address, 0) for address, _ in core_entries], outcome="dropped")

    # Own address moved and restored. The reply leaves from the new address.
    new_ip = 0xC0A8_0114
    scenario.request(140, 2, [(0x0108, new_ip)])
    scenario.local_ip = new_ip
    scenario.arp(170, new_ip, "arp_reply")
    scenario.arp(174, LOCAL_IP, "none")
    scenario.request(178, 1, read_one, outcome="none", destination_ip=LOCAL_IP)
    scenario.request(182, 2, [(0x0108, LOCAL_IP)])
    scenario.local_ip = LOCAL_IP

    scenario.request(220, 1, [(0x0100 + 4 * (index % 8), 0) for index in range(32)])

    # Addresses that differ from the own ones in their upper half only, as the receiver compares
    # each half on its own. The near-broadcast MAC ends in the own MAC's lower half.
    scenario.request(225, 1, read_one, outcome="none", destination_mac=0x0300_0000_0001)
    scenario.request(228, 1, read_one, outcome="none", destination_ip=0xC0A9_010A)
    scenario.arp(231, 0xC0A9_010A, "none")
    scenario.arp(234, LOCAL_IP, "none", destination_mac=0xFFFF_FF00_0001)
    scenario.arp(237, LOCAL_IP, "arp_reply", destination_mac=LOCAL_MAC)

    # Live results with register requests in between, so replies wait behind live packets.
    end = scenario.result_run(240, 200, 1, 0, parameters["results"])
    for index in range(6):
        scenario.request(250 + 30 * index, 1, [(0x0010, 0), (0x0100, 0), (0x0014, 0)])
    scenario.event(end + 250, END)


def packets(scenario, parameters):
    time = scenario.result_run(10, 200, 5, 0, 200)
    time = scenario.result_run(time, 200, 5, 300, 10)          # position gap
    time = scenario.result_run(time, 200, 6, 0, 50)            # frame change
    scenario.request(time - 5, 1, [(0x0100 + 4 * (index % 7), 0) for index in range(32)])

    # Flush: the 50 results of frame 6 leave 100 us after the first of them.
    time += 150
    for index in range(6):
        scenario.result(time + 30 * index, 7, index)
    time += 300
    scenario.result(time, 8, 0)
    scenario.result(time + 99, 8, 1)
    scenario.result(time + 101, 8, 2)
    time += 250

    # The last positions of a 1024 x 1024 frame, then the next frame. The position wraps to the
    # one that would follow, so only the frame number closes the packet.
    time = scenario.result_run(time, 200, 20, (1 << 20) - 32, 32)
    time = scenario.result_run(time, 200, 21, 0, 10) + 150

    # Replies wait while two full packets are pending.
    time = scenario.result_run(time, 100, 9, 0, 300)
    for index in range(3):
        scenario.request(time - 25 + 5 * index, 1, [(0x0010, 0), (0x0108, 0)])
    scenario.arp(time - 8, LOCAL_IP, "arp_reply")
    scenario.event(time + 250, END)


def frame_change(scenario, parameters):
    time = scenario.result_run(10, parameters["spacing_ns"], 9, 0, parameters["results_in_frame"])
    time = scenario.result_run(time, parameters["spacing_ns"], 10, 0, 100)
    scenario.event(time + 250, END)


def eth_reset(scenario, parameters):
    scenario.result_run(10, 200, 11, 0, 1000)
    scenario.result_run(220, 200, 11, 1000, 1000)
    scenario.result_run(430, 200, 12, 0, 500)

    # The first eth reset lands in the middle of a live packet. The request waits in the PHY model
    # and starts in the first receive cycle after that reset.
    scenario.event(100, ETH_RESET, 16)
    scenario.request(90, 1, [(0x0010, 0), (0x0104, 0), (0x0018, 0)], flags=1)

    # The second one cuts a long request short. Its reply may or may not leave.
    scenario.request(299, 1, [(0x0040 + 4 * index, 0) for index in range(32)], outcome="maybe")
    scenario.event(303, ETH_RESET, 40)
    scenario.request(320, 1, [(0x0014, 0), (0x0108, 0)])
    scenario.event(440, ETH_RESET, 16)
    scenario.event(900, END)


def core_reset(scenario, parameters):
    time = scenario.result_run(10, 200, 13, 0, 250)
    scenario.event(time + 0.5, CORE_RESET, 20)
    scenario.request(time, 1, [(0x0010, 0), (0x0014, 0)])
    scenario.result(time + 1, 13, 250, flags=1)
    scenario.result_run(time + 2, 200, 13, 251, 300)
    scenario.event(time + 500, END)


def overload(scenario, parameters):
    # Long enough at about 11.24 M/s to fill the queue, so results are dropped and counted.
    time = scenario.result_run(10, 89, 14, 0, parameters["results"])
    scenario.notes["drops_allowed"] = True
    scenario.notes["drops_expected"] = True
    scenario.event(time + 500, END)


def burst(scenario, parameters):
    # Live results at the peak rate, then the flush after a time-base loss: every open position of
    # the frame at the merge's fastest rate, with a resend and a register request in the way. A new
    # frame at the peak rate follows once its first positions can close.
    time = scenario.result_run(10, 200, 90, 0, 500)
    scenario.request(95, 3, resend=(91, 0, 400), status=(10, 0))
    scenario.item_run(100, 91, 0, 400)
    scenario.end_marker(100, 91, 400)
    scenario.request(time + 20, 1, [(0x0010, 0), (0x0100, 0)])
    for index in range(parameters["results"]):
        scenario.result(time + index * 0.08, 90, 500 + index, flags=2)
    time = scenario.result_run(time + 230, 200, 92, 0, 1000)
    scenario.event(time + 300, END)


def resend_requests(scenario, parameters):
    read_one = [(0x0010, 0)]

    # Passed on as sent, whatever the values, and answered with the status that comes back. Bytes 4-5
    # and 10-11 carry no field and come back unchanged.
    scenario.request(10, 3, resend=(3, 0, 256), status=(250, 0))
    scenario.request(20, 3, resend=(0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF), status=(0, 1))
    scenario.request(30, 3, resend=(0x1234, 0x000FFFF0, 0x10, 0xA5C3, 0x5AA5), status=(5000, 2))
    scenario.request(32, 1, read_one)
    scenario.request(80, 3, resend=(0x8001, 0x00100000, 0, 0x0001, 0xFFFF), status=(1, 0))

    # Opcode 3 with any length but 20 bytes
    for number, length in enumerate((19, 21, 28, 8, 24)):
        scenario.request(90 + 3 * number, 3, resend=(5, 10, 10), length=length, outcome="dropped")

    # A request while the store is in reset waits for it, and the write behind it waits too.
    scenario.event(110, STORE_RESET, 5000)
    scenario.request(115, 3, resend=(9, 77, 5), status=(3, 1))
    scenario.request(117, 2, [(0x0010, 0x5)])

    # The first of three holds its slot while its answer takes 30 us, so the third finds both taken.
    scenario.request(180, 3, resend=(10, 0, 1), status=(3750, 0))
    scenario.request(181, 3, resend=(11, 1, 2), status=(0, 2))
    scenario.request(182, 3, resend=(12, 2, 3), outcome="dropped")

    # Resend and register requests in turn, some answered at once
    for number in range(10):
        if number % 2:
            scenario.request(240 + 8 * number, 1, [(0x0100 + 4 * (number % 7), 0), (0x0014, 0)])
        else:
            scenario.request(240 + 8 * number, 3, resend=(20 + number, 100 * number, 1 + number),
                             status=(scenario.random.choice((0, 1, 40, 700)), number % 3))
    scenario.event(360, END)


def resend_packets(scenario, parameters):
    # Resend packets follow the host registers like live packets.
    scenario.request(5, 2, [(0x0114, 0xC0A8_0164), (0x0118, 0x7000), (0x010C, 0x0A0B), (0x0110, 0x0C0D0E0F)])
    scenario.result_run(30, 500, 5, 0, 100)

    # 200 results: 88, 88, 24 and the end packet
    scenario.request(20, 3, resend=(40, 100, 200), status=(100, 0))
    scenario.item_run(25, 40, 100, 200)
    scenario.end_marker(25, 40, 300)

    # A position gap, the next position in another frame, and a cut end
    scenario.item_run(100, 41, 0, 50)
    scenario.item_run(100, 41, 60, 10)
    scenario.item_run(100, 42, 70, 10)
    scenario.end_marker(100, 42, 80, cut=True)

    # Exactly 88 results, so the end packet stands alone, then a resend cut before its first result
    scenario.item_run(150, 43, 1000, 88)
    scenario.end_marker(150, 43, 1088)
    scenario.end_marker(200, 44, 500, cut=True)

    # Results 50, 99 and 101 us after the first: the flush closes the packet before the fourth.
    scenario.item(220, 45, 0)
    scenario.item(270, 45, 1)
    scenario.item(319, 45, 2)
    scenario.item(321, 45, 3)
    scenario.end_marker(370, 45, 4)

    # Position going back, and positions at the top of a full frame
    scenario.item_run(400, 46, 10, 5)
    scenario.item_run(400, 46, 9, 3)
    scenario.end_marker(400, 46, 12)
    scenario.item_run(410, 47, (1 << 20) - 96, 95)
    scenario.end_marker(410, 47, (1 << 20) - 1, cut=True)

    # A range that ends with the last position of a full frame. The first position not sent is 2^20,
    # which the marker's 20-bit position carries as 0.
    scenario.item_run(430, 50, (1 << 20) - 90, 90)
    scenario.end_marker(430, 50, 0)

    # The store resets after 40 results. The open packet leaves 100 us after its first result and no end
    # packet follows. A request during the reset waits for it and is refused.
    scenario.request(440, 3, resend=(48, 0, 1000), status=(10, 0))
    scenario.item_run(445, 48, 0, 40)
    scenario.event(447, STORE_RESET, 25000)
    scenario.request(460, 3, resend=(48, 0, 10), status=(0, 1))

    # One result every 2.3 us, so packets close on the flush, then the end marker
    scenario.request(700, 3, resend=(49, 0, 100), status=(10, 0))
    time = scenario.item_run(705, 49, 0, 100, spacing_ns=2300)
    scenario.end_marker(time + 5, 49, 100)
    scenario.event(1000, END)


def resend_priority(scenario, parameters):
    # Live results at the peak rate, a long resend beside them, requests and ARP in between
    time = scenario.result_run(10, 200, 50, 0, parameters["results"])
    scenario.request(12, 3, resend=(60, 0, parameters["resend"]), status=(50, 0))
    scenario.item_run(14, 60, 0, parameters["resend"])
    scenario.end_marker(14, 60, parameters["resend"])
    for number in range(12):
        scenario.request(40 + 60 * number, 1, [(0x0010, 0), (0x0100, 0), (0x0014, 0)])
    scenario.request(330, 3, resend=(61, 0, 10), status=(20, 2))
    scenario.arp(100, LOCAL_IP, "arp_reply")
    scenario.arp(500, LOCAL_IP, "arp_reply")
    scenario.event(time + 700, END)


def resend_reset(scenario, parameters):
    scenario.result_run(10, 1000, 70, 0, 200)
    scenario.request(12, 3, resend=(71, 0, 1000), status=(20, 0))
    scenario.item_run(15, 71, 0, 1000)
    scenario.end_marker(15, 71, 1000)

    # Two eth resets in the middle of the resend, the second with a resend request whose preamble reaches
    # the unit in its first cycle after the reset
    scenario.event(40, ETH_RESET, 16)
    scenario.request(85, 3, resend=(72, 5, 5), status=(10, 2), flags=1)
    scenario.event(90, ETH_RESET, 40)
    scenario.request(120, 3, resend=(73, 6, 6), status=(0, 1))

    # The answer to a request cut by an eth reset comes after the reset. It must not answer the next one.
    scenario.request(150, 3, resend=(74, 7, 7), status=(2500, 2, True), outcome="maybe")
    scenario.event(160, ETH_RESET, 16)
    scenario.request(200, 3, resend=(75, 8, 8), status=(0, 1))
    scenario.event(400, END)


SCENARIOS = {"protocol": protocol, "packets": packets, "frame_change": frame_change, "eth_reset": eth_reset,
             "core_reset": core_reset, "overload": overload, "resend_requests": resend_requests,
             "resend_packets": resend_packets, "resend_priority": resend_priority, "resend_reset": resend_reset,
             "burst": burst}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="scenario list (JSON)")
    parser.add_argument("name")
    parser.add_argument("directory")
    arguments = parser.parse_args()
    with open(arguments.cases) as source:
        cases = json.load(source)
    if arguments.name not in cases or arguments.name not in SCENARIOS:
        print(f"unknown scenario {arguments.name}")
        return 1
    parameters = cases[arguments.name]
    scenario = Scenario(arguments.name, parameters["seed"])
    SCENARIOS[arguments.name](scenario, parameters)
    scenario.write(arguments.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())

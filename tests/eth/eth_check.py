"""Checks the log of one eth testbench run against the expectations written by eth_cases.py."""
import argparse
import json
import os
import struct
import sys

from eth_frames import ETH_REGISTERS, RESULT_PORT, CONTROL_PORT, Frame, fcs, ip_checksum, ones_sum

US = 1_000_000                      # picoseconds
ETH_CYCLE = 8000
CORE_CYCLE = 11111
PHY_RESET_CYCLES = 200
PACKET_RESULTS = 88
FLUSH = 100 * US
FLUSH_MARGIN = US // 2              # crossing and pop latency around the flush time
PRIORITY_MARGIN = US // 2
MAX_FRAME_TIME = 13 * US            # longest frame on the wire plus its gap
TAKE_MARGIN = 4 * US                # one packet of takes at one per five cycles, and the queue's pipeline
BURST_SPACING = 8                   # core cycles between results offered at the merge's fastest rate
RESULT_DEADLINE = 1000 * US
RESET_DROP_WINDOW = 3 * US          # crossing handshake after an eth reset ends
IDLE_LIMIT = US                     # longest idle wire allowed while a resend packet waits
REPLY_MARGIN = 2 * US               # a reply counts as waiting this long after its last entry
ENTRY_TIME = US // 4                # upper bound of one eth-domain entry's execution
ACCEPT_TAKE_EARLY = 3 * ETH_CYCLE   # an accepted status is taken 2.75 cycles before its reply ends at the pins
ACCEPT_TAKE_LATE = -2 * ETH_CYCLE
LOCAL_MAC_DEFAULT = 0x0200_0000_0001


# LOG
class Log:
    def __init__(self, path):
        self.frames = []
        self.offers = []
        self.drops = []
        self.accesses = []
        self.received = {}
        self.eth_resets = []
        self.core_releases = []
        self.first = []
        self.phy = []
        self.por_release = None
        self.count = None
        self.state = None
        self.end = None
        self.problems = []
        self.pulses = []
        self.unknown = []
        self.store_requests = []
        self.store_statuses = {}
        self.store_offers = {}
        self.status_drops = []
        self.items = []
        self.item_first = []
        self.store_resets = []
        self.store = None
        reset_start = 0
        with open(path) as source:
            for line in source:
                try:
                    reset_start = self.parse(line, reset_start)
                except (ValueError, IndexError):
                    self.problems.append(f"unparsed log line: {line.strip()[:80]}")
        if reset_start is not None:
            self.eth_resets.append((reset_start, None))

    def parse(self, line, reset_start):
        fields = line.split()
        kind = fields[0] if fields else ""
        if not fields:
            pass
        elif kind == "TX":
            start, end, gap, length = map(int, fields[1:5])
            data = bytes(int(value, 16) for value in fields[5:])
            if len(data) != length:
                self.problems.append(f"captured frame at {start} has {len(data)} of {length} bytes")
            self.frames.append({"start": start, "end": end, "gap": gap, "data": data})
        elif kind == "OFFER":
            self.offers.append({"time": int(fields[1]), "cycle": int(fields[2]), "frame": int(fields[3]),
                                "position": int(fields[4])})
        elif kind == "DROP":
            self.drops.append({"time": int(fields[1]), "cycle": int(fields[2])})
        elif kind == "REG":
            self.accesses.append({"accepted": int(fields[1]), "answered": int(fields[2]),
                                  "write": int(fields[3]), "address": int(fields[4]),
                                  "data": int(fields[5])})
        elif kind == "RXSTART":
            self.received.setdefault(int(fields[2]), {})["start"] = int(fields[1])
        elif kind == "RXEND":
            self.received.setdefault(int(fields[2]), {})["end"] = int(fields[1])
        elif kind == "ETHRESET":
            reset_start = int(fields[1])
        elif kind == "ETHRELEASE":
            if reset_start is not None:
                self.eth_resets.append((reset_start, int(fields[1])))
            reset_start = None
        elif kind == "CORERESET":
            if fields[2] == "0":
                self.core_releases.append(int(fields[1]))
            elif fields[2] != "1":
                self.unknown.append((int(fields[1]), line.strip()))
        elif kind == "FIRST":
            self.first.append((int(fields[1]), int(fields[2])))
        elif kind == "PHYRESET":
            self.phy.append((int(fields[1]), fields[2]))
        elif kind == "PORRELEASE":
            self.por_release = int(fields[1])
        elif kind == "COUNT":
            self.count = tuple(map(int, fields[1:4]))
        elif kind == "STATE":
            self.state = tuple(map(int, fields[1:4]))
        elif kind == "END":
            self.end = int(fields[1])
        elif kind == "PULSE":
            self.pulses.append((int(fields[1]), fields[2]))
        elif kind == "XSTATE":
            self.unknown.append((int(fields[1]), line.strip()))
        elif kind == "RREQ":
            time, index, reset, frame, position, count = map(int, fields[1:7])
            self.store_requests.append({"time": time, "index": index, "reset": reset, "frame": frame,
                                        "position": position, "count": count})
        elif kind == "RSTATUS":
            time, index, reset, status = map(int, fields[1:5])
            if index in self.store_statuses:
                self.problems.append(f"second status taken for store request {index}")
            self.store_statuses[index] = {"time": time, "reset": reset, "status": status}
        elif kind == "ROFFER":
            time, index, status = map(int, fields[1:4])
            self.store_offers[index] = {"time": time, "status": status}
        elif kind == "RSTATUSDROP":
            self.status_drops.append((int(fields[1]), int(fields[2])))
        elif kind == "RNOSTATUS":
            self.problems.append(f"store request {fields[2]} passed on with no status left in the scenario")
        elif kind == "RITEM":
            time, offered, reset, end, cut, frame, position = map(int, fields[1:8])
            self.items.append({"time": time, "offered": offered, "reset": reset, "end": end, "cut": cut,
                               "frame": frame, "position": position})
        elif kind == "RFIRST":
            self.item_first.append((int(fields[1]), int(fields[2])))
        elif kind == "STORERESET":
            self.store_resets.append((int(fields[1]), int(fields[2])))
        elif kind == "STORE":
            self.store = tuple(map(int, fields[1:4]))
        elif kind in ("MDC", "MDIO", "TXERROR", "FATAL"):
            self.problems.append(line.strip())
        else:
            self.problems.append(f"unparsed log line: {line.strip()[:80]}")
        return reset_start

    def in_eth_reset(self, time, after=0):
        return any(start <= time and (release is None or time <= release + after)
                   for start, release in self.eth_resets)


# REGISTER MODELS
class Registers:
    """Eth-domain registers of the interface document and the testbench's core register model."""

    def __init__(self):
        self.eth = dict(ETH_REGISTERS)
        self.core = {4 * index: (0xC0DE << 16) | (4 * index) for index in range(64)}
        self.core[0] = 0x50535445

    def copy(self):
        other = Registers()
        other.eth = dict(self.eth)
        other.core = dict(self.core)
        return other

    def local_mac(self):
        return (self.eth[0x0100] << 32) | self.eth[0x0104]

    def local_ip(self):
        return self.eth[0x0108]

    def host_mac(self):
        return (self.eth[0x010C] << 32) | self.eth[0x0110]

    def host_ip(self):
        return self.eth[0x0114]

    def host_port(self):
        return self.eth[0x0118]

    def execute(self, write, address, data):
        """Returns (status, value, core access or None)."""
        if address >> 16:
            return 1, data if write else 0, None
        if (address & 0xFFE0) == 0x0100:
            register = address & 0xFFFC
            if register == 0x011C:
                return 1, data if write else 0, None
            if write:
                width = 0xFFFF if register in (0x0100, 0x010C, 0x0118) else 0xFFFFFFFF
                self.eth[register] = data & width
                return 0, data, None
            return 0, self.eth[register], None
        register = address & 0xFFFC
        access = (int(write), register, data if write else 0)
        if register == 0:
            return (3, data, access) if write else (0, 0x50535445, access)
        if register < 0x0100:
            if write:
                self.core[register] = data
                return 0, data, access
            return 0, self.core[register], access
        if 0x0180 <= register < 0x0200:
            return (2, data, access) if write else (0, 0x0B050000 | register, access)
        return 1, data if write else 0, access


def expected_reply(registers, request, status=None):
    """Executes a request on the model; returns the reply payload and the core accesses. A resend request
    is answered with the status that the store returned."""
    payload = bytes.fromhex(request["payload"])
    opcode = request["opcode"]
    if opcode == 3:
        return payload[:2] + bytes([0x83, payload[3]]) + payload[4:6] + bytes([status, payload[7]]) + \
            payload[8:20], []
    reply = payload[:2] + bytes([0x80 | opcode]) + payload[3:8]
    accesses = []
    for address, data in request["entries"]:
        status, value, access = registers.execute(opcode == 2, address, data)
        if access is not None:
            accesses.append(access)
        reply += struct.pack(">II", (status << 24) | (address & 0xFFFFFF), value)
    return reply, accesses


# CHECKER
class Checker:
    def __init__(self, expect, log):
        self.expect = expect
        self.log = log
        self.failures = []
        self.notes = expect.get("notes", {})

    def fail(self, message):
        if len(self.failures) < 40:
            self.failures.append(message)
        elif len(self.failures) == 40:
            self.failures.append("more failures left out")

    def run(self):
        self.check_run()
        self.check_management()
        frames = self.check_wire()
        self.classify(frames)
        self.check_requests()
        self.check_arp()
        self.check_results()
        self.check_resends()
        self.check_counters()
        self.check_first_cycle()
        return not self.failures

    # RUN AND MANAGEMENT
    def check_run(self):
        for problem in self.log.problems:
            self.fail(problem)

        # Outputs may be unknown until the power-up reset has reached every register.
        settled = None
        if self.log.por_release is not None:
            releases = [release for _, release in self.log.eth_resets
                        if release is not None and release > self.log.por_release]
            settled = min(releases) if releases else None
        for time, line in self.log.unknown:
            if settled is None or time > settled:
                self.fail(f"unknown value after reset: {line}")
        if self.log.end is None:
            self.fail("the run did not reach its end event")
        if self.log.state is None or self.log.state[0] != 1 or self.log.state[1] != 1:
            self.fail(f"stimulus not used up (frames done, results done, frames sent) = {self.log.state}")
        if len(self.log.offers) != len(self.expect["results"]):
            self.fail(f"{len(self.log.offers)} results offered of {len(self.expect['results'])}")
        for offer, result in zip(self.log.offers, self.expect["results"]):
            if (offer["frame"], offer["position"]) != (result[2], result[3]):
                self.fail(f"offer order differs at frame {offer['frame']} position {offer['position']}")
                break
        if self.log.store is None or self.log.store[1] != 1 or self.log.store[2] != 0:
            self.fail(f"resend items not all taken (requests, items done, item waiting) = {self.log.store}")

    def check_management(self):
        if self.log.por_release is None:
            self.fail("no power-up reset release seen")
            return
        rises = [time for time, level in self.log.phy if level == "1"]
        falls = [time for time, level in self.log.phy if level != "1" and time > self.log.por_release]
        expected = self.log.por_release + PHY_RESET_CYCLES * ETH_CYCLE
        if len(rises) != 1 or falls:
            self.fail(f"PHY reset released {len(rises)} times and asserted {len(falls)} times after power-up")
        elif not expected - 3 * ETH_CYCLE <= rises[0] <= expected + 3 * ETH_CYCLE:
            self.fail(f"PHY reset released at {rises[0]} ps, expected {expected} ps")

    # WIRE
    def check_wire(self):
        frames = []
        for index, captured in enumerate(self.log.frames):
            data = captured["data"]
            where = f"frame {index} at {captured['start'] / US:.3f} us"
            cut = self.log.in_eth_reset(captured["end"], 0) or \
                any(captured["start"] <= start <= captured["end"] + ETH_CYCLE for start, _ in self.log.eth_resets)
            if index > 0 and captured["gap"] < 12:
                self.fail(f"{where}: inter-frame gap of {captured['gap']} bytes")
            if data[:8] != bytes([0x55] * 7 + [0xD5]):
                if not cut:
                    self.fail(f"{where}: preamble {data[:8].hex()}")
                continue
            frame = Frame(data[8:])
            frame.start = captured["start"]
            frame.end = captured["end"]
            frame.where = where
            if not frame.fcs_ok or len(frame.data) < 64:
                if not cut:
                    self.fail(f"{where}: {'bad FCS' if not frame.fcs_ok else 'shorter than 64 bytes'}")
                continue
            if len(frame.data) > 1518:
                self.fail(f"{where}: {len(frame.data)} bytes")
            frames.append(frame)
        return frames

    def check_ip(self, frame, source_ip, destination_ip, source_port, destination_port, payload_length):
        ip = frame.ip
        if ip is None or frame.udp is None:
            self.fail(f"{frame.where}: not a complete IPv4 UDP frame")
            return False
        version, tos, total, _, flags, ttl, protocol = struct.unpack(">BBHHHBB", ip[:10])
        problems = []
        if version != 0x45 or tos != 0 or flags != 0x4000 or ttl != 64 or protocol != 17:
            problems.append(f"IP header {ip[:10].hex()}")
        if total != 28 + payload_length:
            problems.append(f"IP total length {total} for a {payload_length}-byte payload")
        if ones_sum(ip) != 0xFFFF:
            problems.append("IP header checksum")
        if int.from_bytes(ip[12:16], "big") != source_ip or int.from_bytes(ip[16:20], "big") != destination_ip:
            problems.append(f"IP addresses {ip[12:20].hex()}")
        udp_source, udp_destination, udp_length, udp_checksum = struct.unpack(">HHHH", frame.udp)
        if (udp_source, udp_destination) != (source_port, destination_port):
            problems.append(f"UDP ports {udp_source:#x} {udp_destination:#x}")
        if udp_length != 8 + payload_length or udp_checksum != 0:
            problems.append(f"UDP length {udp_length}, checksum {udp_checksum:#x}")
        if any(frame.padding):
            problems.append("padding not zero")
        if len(frame.body) != max(60, 42 + payload_length):
            problems.append(f"{len(frame.body)} bytes before the FCS for a {payload_length}-byte payload")
        for problem in problems:
            self.fail(f"{frame.where}: {problem}")
        return not problems

    def classify(self, frames):
        self.replies = []
        self.arps = []
        self.packets = []
        self.resends = []
        for frame in frames:
            if frame.ethertype == 0x0806:
                self.arps.append(frame)
            elif frame.ethertype == 0x0800 and frame.udp is not None and \
                    struct.unpack(">H", frame.udp[0:2])[0] == RESULT_PORT:
                payload = frame.payload or b""
                (self.resends if len(payload) > 2 and payload[2] == 1 else self.packets).append(frame)
            elif frame.ethertype == 0x0800 and frame.udp is not None and \
                    struct.unpack(">H", frame.udp[0:2])[0] == CONTROL_PORT:
                self.replies.append(frame)
            else:
                self.fail(f"{frame.where}: unexpected frame {frame.data[:24].hex()}")

    # REGISTER STATE OVER TIME
    def states_at(self, time):
        """Register states that may hold at a time: after every request replied before it, and after
        each further request already received by then."""
        done = sum(1 for reply_time in self.reply_times if reply_time is not None and reply_time < time)
        received = done
        while received < len(self.executed) and self.executed[received]["received"] < time:
            received += 1
        return self.states[done:received + 1]

    # REGISTER REQUESTS
    def check_requests(self):
        registers = Registers()
        self.states = [registers.copy()]
        self.executed = []
        self.reply_times = []
        self.reply_waits = []
        self.accept_takes = []
        expected_accesses = []
        optional = []
        replies = list(self.replies)
        frames = self.expect["frames"]
        store_requests = list(self.log.store_requests)
        for number, frame in enumerate(frames):
            if frame["kind"] != "request" or frame["outcome"] not in ("reply", "maybe"):
                continue
            request = frame["request"]
            received = self.log.received.get(number, {}).get("end")
            if received is None:
                self.fail(f"request {number} was never sent by the PHY model")
                continue
            tag = request["tag"]
            opcode = request["opcode"]

            # A resend request goes to the store once, as sent, and waits for the status that comes back.
            status = None
            ready = received
            if opcode == 3:
                payload = bytes.fromhex(request["payload"])
                sent = struct.unpack(">HII", payload[8:10] + payload[12:20])
                passed = store_requests[0] if store_requests else None
                if frame["outcome"] == "maybe" and (passed is None or (passed["frame"], passed["position"],
                                                                      passed["count"]) != sent):
                    passed = None
                elif passed is None:
                    self.fail(f"resend request {number} (tag {tag}) was never passed to the store")
                    continue
                else:
                    store_requests.pop(0)
            if opcode == 3 and passed is not None:
                if (passed["frame"], passed["position"], passed["count"]) != sent:
                    self.fail(f"resend request {number} passed to the store as {passed['frame']}, "
                              f"{passed['position']}, {passed['count']}, sent as {sent[0]}, {sent[1]}, {sent[2]}")
                if passed["time"] < received:
                    self.fail(f"resend request {number} passed to the store before it was received")
                if passed["reset"]:
                    self.fail(f"resend request {number} passed to the store during an eth reset")
                answer = self.log.store_statuses.get(passed["index"])
                offer = self.log.store_offers.get(passed["index"])
                if answer is not None:
                    status = answer["status"]
                    ready = answer["time"] if offer is None else offer["time"]
                    if answer["reset"]:
                        self.fail(f"status of resend request {number} taken during an eth reset")
            match = None
            if replies:
                payload = replies[0].payload or b""
                if len(payload) >= 4 and payload[2] == (0x80 | opcode) and payload[3] == tag and \
                        replies[0].start > received:
                    match = replies.pop(0)
            if match is None and frame["outcome"] == "reply":
                self.fail(f"request {number} (tag {tag}) got no reply")
            if opcode == 3 and match is not None:
                if status is None:
                    self.fail(f"{match.where}: reply to resend request {number} with no status from the store")
                    continue
                if match.start < ready:
                    self.fail(f"{match.where}: reply to resend request {number} sent before the store answered")
                # The store starts an accepted resend when its status is taken, which must be when the
                # reply's last byte enters the output register, never earlier and never for a lost reply.
                taken = answer["time"] - match.end
                if status == 0 and not -ACCEPT_TAKE_EARLY <= taken <= ACCEPT_TAKE_LATE:
                    self.fail(f"{match.where}: accepted status of resend request {number} taken "
                              f"{taken / 1000:.1f} ns from the end of its reply")
                if status == 0:
                    self.accept_takes.append(taken)
            if opcode == 3 and status is None:
                continue
            trial = registers.copy()
            reply, accesses = expected_reply(trial, request, status)
            if match is None:
                optional.append((len(expected_accesses), accesses))
                continue
            registers = trial
            expected_accesses.extend(accesses)
            self.executed.append({"received": received})
            self.states.append(registers.copy())
            self.reply_times.append(match.start)
            self.check_reply_frame(match, request, reply, registers)
            if accesses:
                last = self.find_access_end(expected_accesses, optional)
                if last is not None and last > match.start:
                    self.fail(f"request {number} answered at {match.start} before its last entry ({last})")
                if last is not None:
                    ready = max(ready, last)
            if opcode != 3:
                ready += ENTRY_TIME * len(request["entries"])
            self.reply_waits.append((ready + REPLY_MARGIN, match.start))
        for frame in replies:
            self.fail(f"{frame.where}: reply {frame.payload[:4].hex() if frame.payload else ''} to no request")
        for passed in store_requests:
            self.fail(f"store request {passed['index']} at {passed['time'] / US:.3f} us (frame {passed['frame']}) "
                      "passed on for no well-formed resend request, or twice")
        self.check_accesses(expected_accesses, optional)

    def check_reply_frame(self, frame, request, reply, state):
        if frame.destination != request["mac"].to_bytes(6, "big") or \
                frame.source != state.local_mac().to_bytes(6, "big"):
            self.fail(f"{frame.where}: reply MAC addresses {frame.body[:12].hex()}")
        if self.check_ip(frame, state.local_ip(), request["ip"], CONTROL_PORT, request["port"], len(reply)):
            if frame.payload != reply:
                self.fail(f"{frame.where}: reply payload\n      got      {frame.payload.hex()}\n"
                          f"      expected {reply.hex()}")

    def find_access_end(self, expected_accesses, optional):
        index = len(expected_accesses) - 1 + sum(len(accesses) for _, accesses in optional)
        if index < len(self.log.accesses):
            return self.log.accesses[min(index, len(self.log.accesses) - 1)]["answered"]
        return None

    def check_accesses(self, expected_accesses, optional):
        """Core accesses must follow the executed requests in order. A request cut by a reset may have
        made any prefix of its accesses."""
        observed = [(access["write"], access["address"], access["data"] if access["write"] else 0)
                    for access in self.log.accesses]
        position = 0
        optional_map = dict(optional)
        sequence = []
        for index in range(len(expected_accesses) + 1):
            if index in optional_map:
                sequence.append(("optional", optional_map[index]))
            if index < len(expected_accesses):
                sequence.append(("fixed", expected_accesses[index]))
        for kind, item in sequence:
            if kind == "fixed":
                if position >= len(observed) or observed[position] != item:
                    got = observed[position] if position < len(observed) else None
                    self.fail(f"core access {position}: expected {item}, got {got}")
                    return
                position += 1
            else:
                taken = 0
                while taken < len(item) and position < len(observed) and observed[position] == item[taken]:
                    position += 1
                    taken += 1
        if position != len(observed):
            self.fail(f"{len(observed) - position} unexpected core accesses, first {observed[position]}")
        for before, after in zip(self.log.accesses, self.log.accesses[1:]):
            if after["accepted"] < before["answered"]:
                self.fail("a core access started before the previous one was answered")
                break

    # ARP
    def check_arp(self):
        arps = list(self.arps)
        for number, frame in enumerate(self.expect["frames"]):
            if frame["kind"] != "arp" or frame["outcome"] != "arp_reply":
                continue
            if not arps:
                self.fail(f"ARP request {number} got no reply")
                continue
            reply = arps.pop(0)
            received = self.log.received.get(number, {}).get("end")
            if received is not None:
                self.reply_waits.append((received + REPLY_MARGIN, reply.start))
            requester_mac = frame["request"]["mac"].to_bytes(6, "big")
            requester_ip = frame["request"]["ip"].to_bytes(4, "big")
            good = False
            for state in self.states_at(reply.start):
                local_mac = state.local_mac().to_bytes(6, "big")
                body = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + local_mac + \
                    state.local_ip().to_bytes(4, "big") + requester_mac + requester_ip
                if reply.destination == requester_mac and reply.source == local_mac and reply.arp == body and \
                        not any(reply.body[42:]) and len(reply.body) == 60:
                    good = True
            if not good:
                self.fail(f"{reply.where}: ARP reply {reply.body.hex()}")
        for frame in arps:
            self.fail(f"{frame.where}: ARP reply to no request")

    # RESULTS
    def check_results(self):
        offers = self.log.offers
        results = self.expect["results"]
        index_of = {}
        for index, offer in enumerate(offers):
            key = (offer["frame"], offer["position"])
            if key in index_of:
                self.fail(f"scenario offers frame {key[0]} position {key[1]} twice")
            index_of[key] = index
        by_cycle = {offer["cycle"]: index for index, offer in enumerate(offers)}

        # Dropped results
        dropped = set()
        for drop in self.log.drops:
            index = by_cycle.get(drop["cycle"] - 1)
            if index is None:
                self.fail(f"drop pulse at {drop['time']} ps follows no offered result")
                continue
            dropped.add(index)
            if not self.notes.get("drops_allowed") and \
                    not self.log.in_eth_reset(offers[index]["time"] + CORE_CYCLE, RESET_DROP_WINDOW):
                self.fail(f"result {index} dropped at {offers[index]['time'] / US:.3f} us outside an eth reset")

        if self.notes.get("drops_expected") and not dropped:
            self.fail("no result dropped although the scenario overfills the queue")

        # Packet contents
        delivered = []
        packets = []
        sequence = None
        epoch_start = None
        for frame in self.packets:
            payload = frame.payload or b""
            if len(payload) < 32:
                self.fail(f"{frame.where}: result packet of {len(payload)} bytes")
                continue
            magic, kind, count, number, frame_number, zero, position = struct.unpack(">HBBIHHI", payload[:16])
            states = self.states_at(frame.start)
            matched = False
            for state in states:
                if frame.destination == state.host_mac().to_bytes(6, "big") and \
                        frame.source == state.local_mac().to_bytes(6, "big"):
                    before = len(self.failures)
                    self.check_ip(frame, state.local_ip(), state.host_ip(), RESULT_PORT, state.host_port(),
                                  len(payload))
                    if len(self.failures) == before:
                        matched = True
                        break
                    del self.failures[before:]
            if not matched:
                state = states[-1]
                self.fail(f"{frame.where}: result packet addressing")
                self.check_ip(frame, state.local_ip(), state.host_ip(), RESULT_PORT, state.host_port(),
                              len(payload))
            if magic != 0x5052 or kind != 0 or zero != 0 or not 1 <= count <= PACKET_RESULTS or \
                    position >> 20 or len(payload) != 16 + 16 * count:
                self.fail(f"{frame.where}: packet header {payload[:16].hex()} with {len(payload)} bytes")
                continue
            reset_between = epoch_start is not None and any(epoch_start < start <= frame.start
                                                           for start, _ in self.log.eth_resets)
            if sequence is None or reset_between:
                if number != 0:
                    self.fail(f"{frame.where}: packet sequence number {number}, expected 0 at the start or "
                              "after a reset")
            elif number != sequence + 1:
                self.fail(f"{frame.where}: packet sequence number {number} after {sequence}")
            sequence = number
            epoch_start = frame.start
            indices = []
            early = late = False
            for slot in range(count):
                key = (frame_number, position + slot)
                index = index_of.get(key)
                data = payload[16 + 16 * slot:32 + 16 * slot].hex()
                if index is None:
                    self.fail(f"{frame.where}: result for frame {key[0]} position {key[1]} never offered")
                    break
                if "".join(results[index][4]) != data:
                    self.fail(f"{frame.where}: result data of frame {key[0]} position {key[1]}")
                if index in dropped:
                    self.fail(f"{frame.where}: result {index} delivered although counted as dropped")
                indices.append(index)
                if offers[index]["time"] > frame.start and not early:
                    self.fail(f"{frame.where}: result {index} sent before it was offered")
                    early = True
                if frame.end - offers[index]["time"] > RESULT_DEADLINE and not late:
                    self.fail(f"{frame.where}: result {index} left {(frame.end - offers[index]['time']) / US:.1f}"
                              " us after it was offered")
                    late = True
            if delivered and indices and indices[0] <= delivered[-1]:
                self.fail(f"{frame.where}: results out of order or repeated (index {indices[0]})")
            delivered.extend(indices)
            packets.append({"frame": frame, "indices": indices})

        # Results neither sent nor counted were queued when an eth reset struck.
        delivered_set = set(delivered)
        last_delivered_time = {}
        for index in delivered:
            last_delivered_time[index] = offers[index]["time"]
        for index, offer in enumerate(offers):
            if index in delivered_set or index in dropped:
                continue
            resets_after = [start for start, _ in self.log.eth_resets if start >= offer["time"]]
            if not resets_after:
                self.fail(f"result {index} (frame {offer['frame']} position {offer['position']}) neither sent "
                          "nor counted")
                continue
            strike = min(resets_after)
            later = [other for other in delivered if other > index and offers[other]["time"] < strike]
            if later:
                self.fail(f"result {index} lost although result {later[0]} after it was sent before the reset")

        self.check_packet_rules(packets, offers, dropped)

    def check_packet_rules(self, packets, offers, dropped):
        closes = []
        previous_end = None
        ends = []
        for entry in packets:
            frame = entry["frame"]
            indices = entry["indices"]
            if not indices:
                continue
            first = indices[0]
            last = indices[-1]
            start = offers[first]["time"]
            following = last + 1
            while following in dropped:
                following += 1
            following = following if following < len(offers) else None
            reset_near = any(start - US <= reset <= (offers[following]["time"] if following is not None
                                                     else frame.start) + US
                             for reset, _ in self.log.eth_resets)
            # Behind a backlog the packetizer takes a result later than it was offered, but no later than
            # the packet two ahead of its own has left the ring of 256 results.
            freed = ends[-2] + TAKE_MARGIN if len(ends) >= 2 else 0
            taken_by = max(start, freed)
            if len(indices) == PACKET_RESULTS:
                close = offers[last]["time"]
                close_late = max(close, freed)
            else:
                consecutive = following is not None and \
                    offers[following]["frame"] == offers[last]["frame"] and \
                    offers[following]["position"] == offers[last]["position"] + 1
                if consecutive and offers[following]["time"] < start + FLUSH - FLUSH_MARGIN and not reset_near:
                    self.fail(f"{frame.where}: packet of {len(indices)} closed before result {following}, "
                              f"{(offers[following]['time'] - start) / US:.2f} us after its first")
                if following is not None and not consecutive:
                    close = min(offers[following]["time"], start + FLUSH)
                    close_late = min(max(offers[following]["time"], ends[-1] + TAKE_MARGIN if ends else 0),
                                     taken_by + FLUSH)
                else:
                    close = start + FLUSH
                    close_late = taken_by + FLUSH
            for index in indices:
                if offers[index]["time"] > start + FLUSH + FLUSH_MARGIN:
                    self.fail(f"{frame.where}: result {index} joined a packet more than 100 us after its first")
                    break
            if not reset_near:
                if frame.start < close - FLUSH_MARGIN:
                    self.fail(f"{frame.where}: packet sent at {frame.start / US:.3f} us before it closed at "
                              f"{close / US:.3f} us")
                limit = max(close_late, previous_end or 0) + MAX_FRAME_TIME
                if frame.start > limit:
                    self.fail(f"{frame.where}: packet closed at {close_late / US:.3f} us waited until "
                              f"{frame.start / US:.3f} us")
                closes.append((close_late, frame.start))
            previous_end = frame.end
            ends.append(frame.end)

        # Live results go first: no other frame starts while a closed packet waits.
        self.live_closes = closes
        for frame in self.replies + self.arps + self.resends:
            for close, start in closes:
                if close + PRIORITY_MARGIN < frame.start < start:
                    self.fail(f"{frame.where}: sent ahead of a live packet closed at {close / US:.3f} us")
                    break

    # RESENDS
    def check_resends(self):
        items = self.log.items
        expected = self.expect.get("items", [])
        for index, item in enumerate(items):
            if item["reset"]:
                self.fail(f"resend item {index} taken during an eth reset")
            if index < len(expected):
                _, flags, frame, position, _ = expected[index]
                if (item["end"], item["cut"], item["frame"], item["position"]) != \
                        (flags & 1, flags >> 1 & 1, frame, position):
                    self.fail(f"resend item {index} taken as {item}, offered as {expected[index]}")
        if len(items) != len(expected):
            self.fail(f"{len(items)} resend items taken of {len(expected)}")
        for time, ready in self.log.item_first:
            if not ready:
                self.fail(f"resend item waiting at {time / US:.3f} us not taken in the first cycle after the reset")

        # Packets take the items in order. Items may be missing only where an eth reset struck after they
        # were taken and before the packet that holds the next ones.
        following = 0
        sequence = None
        epoch_start = None
        packets = []
        for frame in self.resends:
            payload = frame.payload or b""
            self.check_resend_addressing(frame, payload)
            if len(payload) < 16:
                self.fail(f"{frame.where}: resend packet of {len(payload)} bytes")
                continue
            magic, kind, count, number, frame_number, flags, zero, position = \
                struct.unpack(">HBBIHBBI", payload[:16])
            if magic != 0x5052 or zero != 0 or count > PACKET_RESULTS or len(payload) != 16 + 16 * count or \
                    position > (1 << 20) or (count and position >> 20):
                self.fail(f"{frame.where}: resend packet header {payload[:16].hex()} with {len(payload)} bytes")
                continue
            reset_between = epoch_start is not None and any(epoch_start < start <= frame.start
                                                           for start, _ in self.log.eth_resets)
            if sequence is None or reset_between:
                if number != 0:
                    self.fail(f"{frame.where}: resend packet sequence number {number}, expected 0 at the start "
                              "or after a reset")
            elif number != sequence + 1:
                self.fail(f"{frame.where}: resend packet sequence number {number} after {sequence}")
            sequence = number
            epoch_start = frame.start

            first = following
            while first < len(items) and (items[first]["end"] != (count == 0) or
                                          (items[first]["frame"], sent_position(items[first])) != (frame_number, position)):
                first += 1
            if first >= len(items):
                self.fail(f"{frame.where}: resend packet of {count} results from frame {frame_number} position "
                          f"{position} matches no item taken after the last packet")
                break
            wanted = 1 | items[first]["cut"] << 1 if count == 0 else 0
            if flags != wanted:
                self.fail(f"{frame.where}: byte 10 of a resend {'end ' if count == 0 else ''}packet is {flags:#04x}, "
                          f"expected {wanted:#04x}")
            for skipped in range(following, first):
                if not any(items[skipped]["time"] <= start <= frame.start for start, _ in self.log.eth_resets):
                    self.fail(f"{frame.where}: resend item {skipped} (frame {items[skipped]['frame']} position "
                              f"{items[skipped]['position']}) skipped with no eth reset after it was taken")
                    break
            if count == 0:
                following = first + 1
                packets.append({"frame": frame, "first": first, "count": 0})
                continue
            for slot in range(count):
                index = first + slot
                item = items[index] if index < len(items) else None
                if item is None or item["end"] or (item["frame"], item["position"]) != (frame_number, position + slot):
                    self.fail(f"{frame.where}: resend result {slot} does not follow the items taken")
                    break
                if index < len(expected) and "".join(expected[index][4]) != payload[16 + 16 * slot:32 + 16 * slot].hex():
                    self.fail(f"{frame.where}: resend result data of frame {frame_number} position {position + slot}")
                    break
            following = first + count
            packets.append({"frame": frame, "first": first, "count": count})
        for index in range(following, len(items)):
            if not any(items[index]["time"] <= start for start, _ in self.log.eth_resets):
                item = items[index]
                self.fail(f"resend item {index} (frame {item['frame']} position {item['position']}"
                          f"{', end marker' if item['end'] else ''}) taken at {item['time'] / US:.3f} us never sent")
                break
        self.check_resend_rules(packets, items)

    def check_resend_addressing(self, frame, payload):
        for state in self.states_at(frame.start):
            if frame.destination == state.host_mac().to_bytes(6, "big") and \
                    frame.source == state.local_mac().to_bytes(6, "big"):
                before = len(self.failures)
                self.check_ip(frame, state.local_ip(), state.host_ip(), RESULT_PORT, state.host_port(), len(payload))
                if len(self.failures) == before:
                    return
                del self.failures[before:]
        state = self.states_at(frame.start)[-1]
        self.fail(f"{frame.where}: resend packet addressing")
        self.check_ip(frame, state.local_ip(), state.host_ip(), RESULT_PORT, state.host_port(), len(payload))

    def check_resend_rules(self, packets, items):
        """A resend packet closes at 88 results, at an item that does not follow its last result, at the end
        marker, or 100 us after its first result was taken, and then waits only for other frames. An item taken
        while the ring is full waits in the packetizer until the packet two ahead of its own has left."""
        ends = []
        for entry in packets:
            frame = entry["frame"]
            first = entry["first"]
            count = entry["count"]
            last = first + max(count, 1) - 1
            start = items[first]["time"]
            after = items[last + 1] if count and last + 1 < len(items) else None
            reset_near = any(start - US <= reset <= frame.start + US for reset, _ in self.log.eth_resets)
            freed = ends[-2] + TAKE_MARGIN if len(ends) >= 2 else 0
            start_late = max(start, freed)
            if count == 0:
                close_early = items[first]["offered"]
                close_late = items[first]["time"]
            elif count == PACKET_RESULTS:
                close_early = items[last]["time"]
                close_late = max(close_early, freed)
            else:
                follows = after is not None and not after["end"] and after["frame"] == items[last]["frame"] and \
                    after["position"] == items[last]["position"] + 1
                after_late = max(after["time"], ends[-1] + TAKE_MARGIN if ends else 0) if after else None
                if follows and after_late < start + FLUSH - FLUSH_MARGIN and not reset_near:
                    self.fail(f"{frame.where}: resend packet of {count} closed before the next result, taken "
                              f"{(after['time'] - start) / US:.2f} us after its first")
                if after is not None and not follows:
                    close_early = min(after["offered"], start + FLUSH - FLUSH_MARGIN)
                    close_late = min(after_late, start_late + FLUSH + FLUSH_MARGIN)
                else:
                    close_early = start + FLUSH - FLUSH_MARGIN
                    close_late = start_late + FLUSH + FLUSH_MARGIN
            if count and items[last]["time"] > start_late + FLUSH + FLUSH_MARGIN:
                self.fail(f"{frame.where}: resend result joined a packet more than 100 us after its first")
            if count:
                ends.append(frame.end)
            if reset_near:
                continue
            if frame.start < close_early:
                self.fail(f"{frame.where}: resend packet sent at {frame.start / US:.3f} us before it closed at "
                          f"{close_early / US:.3f} us")
            idle = self.idle_wire(close_late, frame.start)
            if idle is not None:
                self.fail(f"{frame.where}: resend packet closed at {close_late / US:.3f} us waited while the wire "
                          f"was idle from {idle / US:.3f} us")

        # Register and ARP replies go ahead of resend packets.
        for frame in self.resends:
            for ready, start in self.reply_waits:
                if ready < frame.start < start:
                    self.fail(f"{frame.where}: resend packet sent ahead of a reply waiting since "
                              f"{(ready - REPLY_MARGIN) / US:.3f} us")
                    break

    def idle_wire(self, ready, start):
        """Start of an idle stretch longer than IDLE_LIMIT between ready and start, or None."""
        time = ready
        for captured in sorted(self.log.frames, key=lambda captured: captured["start"]):
            if captured["end"] <= time:
                continue
            if captured["start"] >= start:
                break
            if captured["start"] - time > IDLE_LIMIT:
                return time
            time = max(time, captured["end"])
        return time if start - time > IDLE_LIMIT else None

    # COUNTERS AND FIRST CYCLE
    def check_counters(self):
        if self.log.count is None:
            self.fail("no counter totals in the log")
            return
        packets, fcs_errors, dropped = self.log.count
        expected_fcs = sum(1 for frame in self.expect["frames"] if frame["outcome"] == "fcs")
        expected_dropped = sum(1 for frame in self.expect["frames"] if frame["outcome"] == "dropped")
        if packets != len(self.packets):
            self.fail(f"packet counter {packets}, {len(self.packets)} complete packets on the wire")
        if fcs_errors != expected_fcs:
            self.fail(f"FCS error counter {fcs_errors}, expected {expected_fcs}")
        if dropped != expected_dropped:
            self.fail(f"request drop counter {dropped}, expected {expected_dropped}")

    def check_first_cycle(self):
        flagged = [number for number, frame in enumerate(self.expect["frames"]) if frame["flags"] & 1]
        for number in flagged:
            start = self.log.received.get(number, {}).get("start")
            sampled = [level for time, level in self.log.first if start is not None and time > start]
            if not sampled or sampled[0] != 1:
                self.fail(f"request {number} did not reach the unit in its first cycle out of reset")
        for index, result in enumerate(self.expect["results"]):
            if index == 0 or index >= len(self.log.offers) or not result[1] & 2 or \
                    not self.expect["results"][index - 1][1] & 2:
                continue
            spacing = self.log.offers[index]["cycle"] - self.log.offers[index - 1]["cycle"]
            if spacing != BURST_SPACING:
                self.fail(f"result {index} offered {spacing} core cycles after the one before, "
                          f"expected {BURST_SPACING}")
                break
        flagged_results = [index for index, result in enumerate(self.expect["results"]) if result[1] & 1]
        for index in flagged_results:
            if index >= len(self.log.offers):
                continue
            offer = self.log.offers[index]["time"]
            if not any(0 < release - offer <= CORE_CYCLE + 10 for release in self.log.core_releases):
                self.fail(f"result {index} was not offered in the first core cycle after the reset")


def sent_position(item):
    """Position field of the packet that carries an item. The end marker's position has 20 bits, and a
    resend that was not cut sent at least one result, so position 0 there stands for 2^20, the end of a range
    that reached the last position of a full frame."""
    if item["end"] and not item["cut"] and item["position"] == 0:
        return 1 << 20
    return item["position"]


# PLANTED FAULTS
def plant(log, name):
    """Changes the log so that one group of checks must fail."""
    def rebuild(captured, body):
        captured["data"] = captured["data"][:8] + body + fcs(body)

    def frames_on_port(port):
        return [captured for captured in log.frames
                if len(captured["data"]) > 50 and captured["data"][8 + 34:8 + 36] == port.to_bytes(2, "big")]

    results = frames_on_port(RESULT_PORT)
    live = [captured for captured in results if captured["data"][8 + 44] == 0]
    resends = [captured for captured in results if captured["data"][8 + 44] == 1]
    ends = [captured for captured in resends if captured["data"][8 + 45] == 0]
    replies = frames_on_port(CONTROL_PORT)

    def move_behind(first_list, second_list):
        """Moves the first frame of a back-to-back pair behind the second, as if the second had gone first."""
        ordered = sorted(log.frames, key=lambda captured: captured["start"])
        for before, after in zip(ordered, ordered[1:]):
            if any(before is item for item in first_list) and any(after is item for item in second_list):
                length = before["end"] - before["start"]
                before["start"] = after["end"] + 20 * ETH_CYCLE
                before["end"] = before["start"] + length
                break
        log.frames.sort(key=lambda captured: captured["start"])

    def edit(captured, offset, change):
        body = bytearray(captured["data"][8:-4])
        body[offset] = change(body[offset])
        rebuild(captured, bytes(body))
    if name == "fcs":
        target = replies[0]
        target["data"] = target["data"][:60] + bytes([target["data"][60] ^ 0x10]) + target["data"][61:]
    elif name == "ip_checksum":
        body = bytearray(live[0]["data"][8:-4])
        body[22] ^= 0x01
        rebuild(live[0], bytes(body))
    elif name == "udp_port":
        body = bytearray(live[0]["data"][8:-4])
        body[37] ^= 0x01
        rebuild(live[0], bytes(body))
    elif name == "result_data":
        body = bytearray(live[-1]["data"][8:-4])
        body[-1] ^= 0x01
        rebuild(live[-1], bytes(body))
    elif name == "reply_data":
        body = bytearray(replies[0]["data"][8:-4])
        body[-1] ^= 0x01
        rebuild(replies[0], bytes(body))
    elif name == "gap":
        log.frames[-1]["gap"] = 11
    elif name == "order":
        first, second = live[0], live[1]
        first["data"], second["data"] = second["data"], first["data"]
    elif name == "counter":
        log.count = (log.count[0] + 1,) + log.count[1:]
    elif name == "drop":
        log.drops.pop()
    elif name == "priority":
        # The live packet sent just before a reply is moved behind it, as if the reply had gone first.
        ordered = sorted(log.frames, key=lambda captured: captured["start"])
        for before, after in zip(ordered, ordered[1:]):
            if before in live and after in replies:
                length = before["end"] - before["start"]
                before["start"] = after["end"] + 20 * ETH_CYCLE
                before["end"] = before["start"] + length
                break
        log.frames.sort(key=lambda captured: captured["start"])
    elif name == "flush":
        frame = live[-1]
        frame["start"] -= 50 * US
        frame["end"] -= 50 * US
    elif name == "preamble":
        log.frames[0]["data"] = bytes([0x54]) + log.frames[0]["data"][1:]
    elif name == "padding":
        arp = [captured for captured in log.frames if captured["data"][8 + 12:8 + 14] == b"\x08\x06"][0]
        body = bytearray(arp["data"][8:-4])
        body[-1] = 0x01
        rebuild(arp, bytes(body))
    elif name == "arp":
        arp = [captured for captured in log.frames if captured["data"][8 + 12:8 + 14] == b"\x08\x06"][0]
        body = bytearray(arp["data"][8:-4])
        body[31] ^= 0x01
        rebuild(arp, bytes(body))
    elif name == "udp_length":
        body = bytearray(replies[0]["data"][8:-4])
        body[39] += 4
        rebuild(replies[0], bytes(body))
    elif name == "sequence":
        body = bytearray(live[2]["data"][8:-4])
        body[42 + 7] ^= 0x04
        rebuild(live[2], bytes(body))
    elif name == "overload_drops":
        log.drops.clear()
    elif name == "burst_spacing":
        log.offers[1000]["cycle"] += 1
    elif name == "burst_wait":
        frame = live[-1]
        frame["start"] += 30 * US
        frame["end"] += 30 * US
    elif name == "deadline":
        for captured in live[-1:]:
            captured["end"] += 1000 * US
    elif name == "phy_reset":
        log.phy = [(time + 10 * ETH_CYCLE, level) for time, level in log.phy]
    elif name == "first_cycle":
        log.first = [(time, 0) for time, _ in log.first]
    elif name == "core_access":
        log.accesses[3]["data"] ^= 1
        log.accesses[3]["write"] = 1
    elif name == "unknown":
        log.unknown.append((log.end - 1, "XSTATE planted tx_ctl"))
    elif name == "management":
        log.problems.append("MDC planted")
    elif name == "resend_end_flag":
        edit(ends[0], 42 + 10, lambda value: value ^ 0x02)
    elif name == "resend_end_position":
        edit(ends[0], 42 + 15, lambda value: value ^ 0x01)
    elif name == "resend_sequence":
        edit(resends[3], 42 + 7, lambda value: value ^ 0x01)
    elif name == "resend_data":
        edit(resends[0], 42 + 16 + 5, lambda value: value ^ 0x80)
    elif name == "resend_lost":
        log.frames.remove(resends[1])
    elif name == "resend_addressing":
        edit(resends[0], 37, lambda value: value ^ 0x01)
    elif name == "resend_early":
        partial = [captured for captured in resends if captured["data"][8 + 45] == 40][0]
        partial["start"] -= 20 * US
        partial["end"] -= 20 * US
    elif name == "resend_idle":
        ends[3]["start"] += 30 * US
        ends[3]["end"] += 30 * US
    elif name == "resend_split":
        late = [item for item in log.items if item["time"] > 320 * US][0]
        late["time"] = late["offered"] = 310 * US
    elif name == "resend_priority":
        move_behind(live, resends)
    elif name == "resend_reply_priority":
        move_behind(replies, resends)
    elif name == "resend_request_fields":
        log.store_requests[0]["position"] += 1
    elif name == "resend_request_twice":
        log.store_requests.insert(1, dict(log.store_requests[0]))
    elif name == "resend_status":
        first = min(log.store_statuses)
        log.store_statuses[first]["status"] ^= 1
    elif name == "resend_item_in_reset":
        log.items[5]["reset"] = 1
    elif name == "resend_first":
        log.item_first = [(time, 0) for time, _ in log.item_first]
    elif name == "resend_unfinished":
        log.store = (log.store[0], 0, 1)
    elif name == "resend_never_passed":
        log.store_requests.pop()
    elif name == "resend_passed_early":
        log.store_requests[0]["time"] = 0
    elif name == "resend_passed_in_reset":
        log.store_requests[0]["reset"] = 1
    elif name == "resend_take_early":
        first = min(index for index, answer in log.store_statuses.items() if answer["status"] == 0)
        log.store_statuses[first]["time"] -= ETH_CYCLE
    elif name == "resend_status_in_reset":
        log.store_statuses[min(log.store_statuses)]["reset"] = 1
    elif name == "resend_item_changed":
        log.items[3]["frame"] += 1
    elif name == "resend_item_missing":
        log.items.pop()
    elif name == "resend_header":
        edit(ends[0], 42 + 11, lambda value: value ^ 0x01)
    elif name == "resend_never_sent":
        log.frames.remove(ends[-1])
    else:
        raise SystemExit(f"unknown planted fault {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--plant", help="change the log so that one group of checks must fail")
    arguments = parser.parse_args()
    with open(os.path.join(arguments.directory, "expect.json")) as source:
        expect = json.load(source)
    log_path = os.path.join(arguments.directory, "log.txt")
    if not os.path.exists(log_path):
        print("FAIL no log")
        return 1
    log = Log(log_path)
    if arguments.plant:
        plant(log, arguments.plant)
    checker = Checker(expect, log)
    ok = checker.run()
    summary = (f"{len(log.frames)} frames, {len(checker.packets)} packets, {len(checker.replies)} replies, "
               f"{len(checker.arps)} ARP replies, {len(log.offers)} results, {len(log.drops)} dropped, "
               f"{len(checker.resends)} resend packets, {len(log.items)} resend items")
    for failure in checker.failures:
        print("  " + failure)
    print(f"{'PASS' if ok else 'FAIL'} {expect['name']}: {summary}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

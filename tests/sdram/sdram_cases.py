"""Writes the command files of one SDRAM unit scenario and what the checker must see covered."""
import json
import os
import sys

# OPERATIONS, as numbered in tb_sdram.sv
END, AT, READY, SETTLE, RUN, HOLD, CORE_RESET, SIGNAL, WAIT = 0, 1, 2, 3, 4, 5, 6, 7, 8
MEASURE_START, MEASURE_STOP, DELAY = 9, 10, 12
REQUEST, READY_MODE, WAIT_ENDS, ETH_RESET, AFTER_SDRAM, WAIT_STATUSES, WAIT_IDLE = 20, 21, 22, 23, 24, 25, 26
REPLY_DELAY = 27
SDRAM_RESET, SDRAM_ASSERT, SDRAM_RELEASE = 30, 31, 32

ALWAYS, NEVER, RANDOM = 0, 1, 2
CORE_CYCLES_PER_US = 90
ETH_CYCLES_PER_US = 125


class Scenario:
    def __init__(self, name, parameters):
        self.name = name
        self.parameters = parameters
        self.core = []
        self.eth = []
        self.sdram = []
        self.intents = []
        self.requests = 0
        self.seed = parameters.get("seed", 1) * 1000
        self.expect = {"name": name, "store_log2": parameters.get("store_log2", 21),
                       "first_position": parameters.get("first_position", 0), "efficiency": False,
                       "cut_expected": False, "eth_reset_tolerant": False}

    @staticmethod
    def line(op, *arguments):
        values = list(arguments) + [0] * (6 - len(arguments))
        return " ".join(str(int(value)) for value in [op] + values)

    # CORE
    def run(self, count, spacing, frame, first, log=1):
        """log 1 writes a line per result, 2 one line for a run in which every result counts, 0 one line for
        a run whose results may drop."""
        self.seed += 1
        self.core.append(self.line(RUN, count, spacing, frame, first, self.seed, log))

    def settle(self):
        self.core.append(self.line(SETTLE))

    def ready(self):
        """Waits for store_ready and a microsecond more, so that no result meets the rising edge."""
        self.core.append(self.line(READY))
        self.core.append(self.line(DELAY, CORE_CYCLES_PER_US))

    def core_op(self, op, *arguments):
        self.core.append(self.line(op, *arguments))

    # ETHERNET
    def request(self, frame, position, count, intent, wait=True):
        """intent: the specification's reason the golden must find, or None where the timing decides."""
        self.eth.append(self.line(REQUEST, frame, position, count, 1 if wait else 0))
        self.intents.append(intent)
        self.requests += 1

    def wait_ends(self, count):
        self.eth.append(self.line(WAIT_ENDS, count))

    def eth_op(self, op, *arguments):
        self.eth.append(self.line(op, *arguments))

    def sdram_op(self, op, *arguments):
        self.sdram.append(self.line(op, *arguments))

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        for name, lines in (("core.txt", self.core), ("eth.txt", self.eth), ("sdram.txt", self.sdram)):
            with open(os.path.join(directory, name), "w") as output:
                output.write("\n".join(lines + [self.line(END)]) + "\n")
        self.expect["intents"] = self.intents
        with open(os.path.join(directory, "expect.json"), "w") as output:
            json.dump(self.expect, output, indent=1)


# SCENARIOS
def readback(scenario, parameters):
    """A frame written at the peak rate and read back by resend requests, and every refused range."""
    count = parameters["results"]
    scenario.ready()
    scenario.run(count, 18, 7, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)

    # segment ending at the last position of a frame
    scenario.core_op(WAIT, 2)
    scenario.run(4, 18, 11, (1 << 20) - 4)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    # a request racing the writer
    scenario.core_op(WAIT, 4)
    scenario.run(200, 18, 9, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 5)

    scenario.eth_op(WAIT, 1)
    scenario.eth_op(READY_MODE, RANDOM, 70)
    scenario.request(7, 0, count, "held")
    scenario.request(7, 1234, 1, "a resend is running")
    scenario.wait_ends(1)
    scenario.request(7, 1234, 1, "held")
    scenario.wait_ends(2)
    scenario.request(7, count - 10, 10, "held")
    scenario.wait_ends(3)
    scenario.request(7, count - 5, 10, "p + n beyond the segment")
    scenario.request(7, 0, 0, "n is 0")
    scenario.request(8, 0, 1, "frame not found")
    scenario.request(7 + 512, 0, 1, "frame not found")
    scenario.request(7 + 65536 - 512, 0, 1, "frame not found")
    scenario.request(7, (1 << 20) - 2, 3, "p + n exceeds 2^20")
    scenario.request(7, 0xFFFF_FFF0, 0x20, "p + n exceeds 2^20")
    scenario.request(7, 0, 0xFFFF_FFFF, "p + n exceeds 2^20")

    # busy: the first resend is held by a stalled Ethernet side
    scenario.eth_op(READY_MODE, NEVER, 0)
    scenario.request(7, 100, 1000, "held")
    scenario.eth_op(DELAY, 2000)
    scenario.request(7, 0, 1, "a resend is running")
    scenario.request(9, 0, 1, "a resend is running")
    scenario.eth_op(READY_MODE, ALWAYS, 100)
    scenario.wait_ends(4)

    scenario.eth_op(SIGNAL, 2)
    scenario.eth_op(WAIT, 3)
    scenario.request(11, (1 << 20) - 4, 4, "held")
    scenario.wait_ends(5)
    scenario.request(11, (1 << 20) - 5, 4, "p below the segment")
    scenario.request(11, (1 << 20) - 4, 5, "p + n exceeds 2^20")

    # the writer closes the requested range at about the time of the decision
    scenario.eth_op(SIGNAL, 4)
    scenario.eth_op(DELAY, 40 * ETH_CYCLES_PER_US - 30)
    scenario.request(9, 0, 200, None)
    scenario.eth_op(WAIT, 5)
    scenario.eth_op(WAIT_IDLE)
    scenario.request(9, 0, 200, "held")
    scenario.eth_op(WAIT_IDLE)
    scenario.request(7, 0, count, "held")
    scenario.eth_op(WAIT_IDLE)


def hold_drop(scenario, parameters):
    """Results dropped while store_hold is set, and the lost range refused afterwards."""
    scenario.ready()
    scenario.run(100, 18, 5, 0)
    scenario.settle()
    scenario.core_op(HOLD, 1)
    scenario.core_op(DELAY, 2 * CORE_CYCLES_PER_US)
    scenario.run(150, 18, 5, 100)
    scenario.core_op(DELAY, 2 * CORE_CYCLES_PER_US)
    scenario.core_op(HOLD, 0)
    scenario.core_op(DELAY, 2 * CORE_CYCLES_PER_US)
    scenario.run(50, 18, 5, 250)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)

    scenario.eth_op(WAIT, 1)
    scenario.request(5, 0, 10, "p below the segment")
    scenario.request(5, 99, 1, "p below the segment")
    scenario.request(5, 100, 10, "p below the segment")
    scenario.request(5, 240, 20, "p below the segment")
    scenario.request(5, 249, 1, "p below the segment")
    scenario.request(5, 250, 50, "held")
    scenario.wait_ends(1)
    scenario.request(5, 250, 51, "p + n beyond the segment")
    scenario.request(5, 299, 1, "held")
    scenario.wait_ends(2)


def aliasing(scenario, parameters):
    """Frame numbers that share an entry of the 512-entry table, and the latest 512 frames only."""
    scenario.ready()
    for frame in (3, 4, 3 + 512, 4 + 512):
        scenario.run(10, 18, frame, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)

    # a new frame whose first position follows the last one of the frame before
    scenario.core_op(WAIT, 4)
    scenario.run(100, 18, 60, 0)
    scenario.run(100, 18, 61, 100)
    scenario.run(10, 18, 62, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 5)
    scenario.core_op(WAIT, 2)
    first = parameters["first_frame"]
    for frame in range(first, first + 520):
        scenario.run(1, 18, frame, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    scenario.eth_op(WAIT, 1)
    scenario.request(3, 0, 10, "frame not found")
    scenario.request(3 + 512, 0, 10, "held")
    scenario.wait_ends(1)
    scenario.request(4, 0, 10, "held")
    scenario.wait_ends(2)
    scenario.request(4 + 512, 0, 10, "held")
    scenario.wait_ends(3)
    scenario.request(4 + 1024, 0, 10, "frame not found")
    scenario.eth_op(SIGNAL, 4)
    scenario.eth_op(WAIT, 5)
    scenario.request(60, 0, 100, "held")
    scenario.wait_ends(4)
    scenario.request(61, 100, 100, "held")
    scenario.wait_ends(5)
    scenario.request(61, 99, 2, "p below the segment")
    scenario.request(60, 0, 101, "p + n beyond the segment")
    scenario.eth_op(SIGNAL, 2)
    scenario.eth_op(WAIT, 3)
    scenario.request(first, 0, 1, "frame not found")
    scenario.request(first + 6, 0, 1, "frame not found")
    scenario.request(first + 7, 0, 1, "held")
    scenario.wait_ends(6)
    scenario.request(first + 8, 0, 1, "held")
    scenario.wait_ends(7)
    scenario.request(first + 519, 0, 1, "held")
    scenario.wait_ends(8)
    scenario.request(4 + 512, 0, 10, "frame not found")


def overtake(scenario, parameters):
    """A small store (STORE_LOG2 = 10) in which the writer overtakes a slow resend, and overwritten ranges."""
    size = 1 << scenario.expect["store_log2"]
    spacing = parameters.get("spacing", 9)
    scenario.expect["cut_expected"] = True
    scenario.ready()
    scenario.run(size, spacing, 2, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)
    scenario.core_op(WAIT, 2)
    scenario.core_op(DELAY, 2 * CORE_CYCLES_PER_US)
    scenario.run(size + 76, spacing, 3, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    # the reader takes about 6 M results/s against the writer's 10 M/s, so the writer catches up
    scenario.eth_op(WAIT, 1)
    scenario.eth_op(READY_MODE, RANDOM, 5)
    scenario.request(2, 0, size, "held")
    scenario.eth_op(SIGNAL, 2)
    scenario.wait_ends(1)
    scenario.eth_op(READY_MODE, ALWAYS, 100)
    scenario.eth_op(WAIT, 3)
    scenario.request(2, size - 24, 10, "position p overwritten")
    scenario.request(3, 75, 10, "position p overwritten")
    scenario.request(3, 76, 10, "held")
    scenario.wait_ends(2)
    scenario.request(3, 76, size, "held")
    scenario.wait_ends(3)
    scenario.request(3, 76, size + 1, "p + n beyond the segment")


def full_ring(scenario, parameters):
    """The full store of 2^21 results: a slow resend overtaken after the ring wraps, and the refusal boundary.

    Positions have 20 bits, so the store holds two full frames; a third frame overwrites the first."""
    frame_size = 1 << (scenario.expect["store_log2"] - 1)
    scenario.expect["cut_expected"] = True
    scenario.ready()
    scenario.run(frame_size, 6, 2, 0, log=2)
    scenario.run(frame_size, 6, 3, 0, log=2)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)
    scenario.core_op(WAIT, 2)
    scenario.core_op(DELAY, 2 * CORE_CYCLES_PER_US)
    scenario.run(frame_size, 9, 4, 0, log=2)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    scenario.eth_op(WAIT, 1)
    scenario.eth_op(READY_MODE, RANDOM, 5)
    scenario.request(2, 0, frame_size, "held")
    scenario.eth_op(SIGNAL, 2)
    scenario.wait_ends(1)
    scenario.eth_op(READY_MODE, ALWAYS, 100)
    scenario.eth_op(WAIT, 3)
    scenario.request(2, 0, 10, "position p overwritten")
    scenario.request(2, frame_size - 10, 10, "position p overwritten")
    scenario.request(3, 0, 10, "held")
    scenario.wait_ends(2)
    scenario.request(3, frame_size - 10, 10, "held")
    scenario.wait_ends(3)
    scenario.request(4, frame_size - 10, 10, "held")
    scenario.wait_ends(4)
    scenario.request(4, frame_size - 10, 11,
                     "p + n exceeds 2^20" if frame_size == 1 << 20 else "p + n beyond the segment")


def sdram_reset(scenario, parameters):
    """SDRAM resets in mid-traffic: a resend stops, results drop, requests wait and then are refused."""
    scenario.ready()
    scenario.run(2000, 18, 19, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)
    scenario.run(3000, 18, 20, 0)
    scenario.ready()
    scenario.run(300, 18, 21, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)
    scenario.core_op(WAIT, 4)
    scenario.run(1000, 18, 22, 0)
    scenario.ready()
    scenario.run(100, 18, 23, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 6)

    # first reset: a resend running and a request waiting through the reset
    scenario.eth_op(WAIT, 1)
    scenario.eth_op(READY_MODE, RANDOM, 10)
    scenario.request(19, 0, 2000, "held")
    scenario.eth_op(SIGNAL, 2)
    scenario.eth_op(WAIT, 7)
    scenario.request(19, 0, 1, "store not ready")
    scenario.eth_op(READY_MODE, ALWAYS, 100)
    scenario.eth_op(WAIT, 3)
    scenario.request(19, 0, 10, "frame not found")
    scenario.request(21, 0, 300, "held")
    scenario.wait_ends(1)
    scenario.request(20, 0, 10, "p below the segment")

    # second reset: a request in the first eth_clk cycle after it
    scenario.eth_op(SIGNAL, 4)
    scenario.eth_op(AFTER_SDRAM)
    scenario.request(21, 0, 1, "store not ready")
    scenario.eth_op(WAIT, 6)
    scenario.request(21, 0, 1, "frame not found")
    scenario.request(23, 0, 100, "held")
    scenario.wait_ends(2)

    scenario.sdram_op(WAIT, 2)
    scenario.sdram_op(DELAY, 30 * 100)
    scenario.sdram_op(SDRAM_ASSERT)
    scenario.sdram_op(DELAY, 10)
    scenario.sdram_op(SIGNAL, 7)
    scenario.sdram_op(DELAY, 500)
    scenario.sdram_op(SDRAM_RELEASE)
    scenario.sdram_op(WAIT, 4)
    scenario.sdram_op(DELAY, 50 * 100)
    scenario.sdram_op(SDRAM_RESET, 20)


def eth_reset(scenario, parameters):
    """Ethernet resets in mid-traffic: during a resend, and while idle with a request in the first cycle after."""
    scenario.expect["eth_reset_tolerant"] = True
    scenario.ready()
    scenario.run(2000, 18, 30, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)
    scenario.run(2000, 18, 31, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    scenario.eth_op(WAIT, 1)
    scenario.eth_op(READY_MODE, RANDOM, 50)
    scenario.request(30, 0, 2000, "held")
    scenario.eth_op(DELAY, 10 * ETH_CYCLES_PER_US)
    scenario.eth_op(ETH_RESET, 20)
    scenario.request(30, 0, 5, None)
    scenario.eth_op(READY_MODE, ALWAYS, 100)
    scenario.eth_op(WAIT_IDLE)
    scenario.eth_op(ETH_RESET, 20)
    scenario.request(30, 100, 50, "held")
    scenario.eth_op(WAIT_IDLE)
    scenario.eth_op(WAIT, 3)
    scenario.request(31, 0, 2000, "held")
    scenario.eth_op(WAIT_IDLE)


def core_reset(scenario, parameters):
    """A core reset in mid-traffic while a resend runs; a result in the first core_clk cycle after it."""
    scenario.ready()
    scenario.run(2000, 18, 39, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)
    scenario.run(300, 18, 40, 0)
    scenario.seed += 1
    scenario.core_op(CORE_RESET, 100, 9, 41, scenario.seed)
    scenario.run(100, 18, 0, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    scenario.eth_op(WAIT, 1)
    scenario.eth_op(READY_MODE, RANDOM, 25)
    scenario.request(39, 0, 2000, "held")
    scenario.eth_op(READY_MODE, ALWAYS, 100)
    scenario.wait_ends(1)
    scenario.eth_op(WAIT, 3)
    scenario.request(39, 0, 2000, "held")
    scenario.wait_ends(2)
    scenario.request(0, 0, 100, "held")
    scenario.wait_ends(3)
    scenario.request(40, 0, 10, "held")
    scenario.wait_ends(4)


def efficiency(scenario, parameters):
    """Both ports saturated: a long resend at full speed against writes offered in every core_clk cycle."""
    scenario.expect["efficiency"] = True
    prefill = parameters["prefill"]
    scenario.ready()
    scenario.run(prefill, parameters.get("spacing", 9), 50, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)
    scenario.core_op(WAIT, 2)
    window = parameters["window_us"]
    saturated = (window + 40) * CORE_CYCLES_PER_US
    scenario.run(saturated, 1, 51, 0, log=0)
    scenario.settle()
    scenario.core_op(SIGNAL, 3)

    # the measurement window sits inside the saturated run
    scenario.sdram_op(WAIT, 2)
    scenario.sdram_op(DELAY, 20 * 100)
    scenario.sdram_op(MEASURE_START)
    scenario.sdram_op(DELAY, window * 100)
    scenario.sdram_op(MEASURE_STOP)

    scenario.eth_op(WAIT, 1)
    scenario.request(50, 0, prefill, "held")
    scenario.eth_op(SIGNAL, 2)
    scenario.wait_ends(1)
    scenario.eth_op(WAIT, 3)
    scenario.request(50, 0, 16, "held")
    scenario.wait_ends(2)


def restart_wait(scenario, parameters):
    """An eth reset in each eth_clk cycle of a decision, and a request as soon as the eth side takes one."""
    scenario.ready()
    scenario.run(200, 18, 44, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)

    # Frame 45 is never written, so the abandoned request runs the whole decision and is refused. A
    # refusal taken as the status of the next request fails that request, which must be accepted.
    scenario.eth_op(WAIT, 1)
    for delay in range(parameters["steps"]):
        scenario.request(45, 0, 1, "frame not found", wait=False)
        if delay:
            scenario.eth_op(DELAY, delay)
        scenario.eth_op(ETH_RESET, 1)
        scenario.request(44, delay, 1, "held")
        scenario.eth_op(WAIT_IDLE)


def cut_request(scenario, parameters):
    """An eth reset in each of the cycles from an accepted request to some time after its reply has left.

    The reply leaves reply_delay cycles after the status comes. A request that the reset cuts before then
    has no status and must never run, and one whose reply has left runs, with its items cut by the reset."""
    scenario.expect["eth_reset_tolerant"] = True
    scenario.ready()
    scenario.run(300, 18, 46, 0)
    scenario.settle()
    scenario.core_op(SIGNAL, 1)

    scenario.eth_op(WAIT, 1)
    scenario.eth_op(REPLY_DELAY, parameters["reply_delay"])
    for delay in range(0, parameters["steps"], parameters["stride"]):
        scenario.request(46, delay % 200, 40, None, wait=False)
        if delay:
            scenario.eth_op(DELAY, delay)
        scenario.eth_op(ETH_RESET, 1)
        scenario.eth_op(WAIT_IDLE)
    scenario.request(46, 0, 300, "held")
    scenario.eth_op(WAIT_IDLE)


def oldest_wrap(scenario, parameters):
    """Writes across the wrap of the 32-bit writer position, which starts 3 stores short of 2^32."""
    scenario.ready()
    for block in range(6):
        scenario.run(1000, 9, 60, 1000 * block)
        scenario.settle()


SCENARIOS = {"readback": readback, "hold_drop": hold_drop, "aliasing": aliasing, "overtake": overtake,
             "full_ring": full_ring, "sdram_reset": sdram_reset, "eth_reset": eth_reset, "core_reset": core_reset,
             "efficiency": efficiency, "restart_wait": restart_wait,
             "cut_request": cut_request, "oldest_wrap": oldest_wrap}


def main():
    cases, name, directory = sys.argv[1:4]
    with open(cases) as source:
        parameters = json.load(source)[name]
    scenario = Scenario(name, parameters)
    SCENARIOS[parameters.get("kind", name)](scenario, parameters)
    scenario.expect["limit_us"] = parameters.get("limit_us", 5000)
    scenario.write(directory)


if __name__ == "__main__":
    main()

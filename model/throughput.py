# ============================================================================
# throughput.py : cycle model of dispatch, engines and drain
# ============================================================================

import argparse
import bisect
import random
import sys

import lzs
import workload

ENGINES = 4
FIFO_WORDS = 256
FIFO_LATENCY = 3
TOKEN_QUEUE = 8
ORDER_QUEUE = 16
REORDER_BYTES = 2048
DRAIN_BYTES = 8
DISPATCH_CYCLES = 2
NEAR_LOAD_CYCLES = 12
FETCH_CYCLES = 7
COMMIT_CYCLES = 8
NEAR_HISTORY = 32
STATUS_BYTES = 8


# ----------------------------------------------------------------------------
# Engine cost of each token
# ----------------------------------------------------------------------------

def ceil_div(value, divisor):
    return -(-value // divisor)


def span(first, count, size):
    return (first + count - 1) // size - first // size + 1


def match_cycles(position, offset, length, head, lanes):
    # Returns the copy cycles and whether the copy reads the flow's history
    if offset <= NEAR_HISTORY:
        return ceil_div(length, lanes), False
    source = position - offset
    before = min(length, max(0, -source))
    inside = length - before
    cycles = 0
    if before:
        rows = span(head + source, before, 8)
        cycles += max(ceil_div(before, lanes), rows)
    if inside:
        words = span(max(source, 0), inside, 4)
        cycles += max(ceil_div(inside, lanes), words)
    return cycles, before > 0


class Packet:

    def __init__(self, index, flow, control, payload, result, lanes):
        self.index = index
        self.flow = flow
        self.control = control
        self.words = max(1, ceil_div(len(payload), 4))
        self.ops = []
        fetched = False
        if control:
            self.output = STATUS_BYTES
            self.ops.append((8 * len(payload), STATUS_BYTES, 1))
        else:
            self.output = len(result.data)
            for token in merge_tokens(result.tokens):
                kind, position, offset, length, end = token
                if kind == "lit":
                    self.ops.append((end, 1, 1))
                elif kind == "match":
                    cycles, history = match_cycles(position, offset, length,
                                                   result.head, lanes)
                    if history and not fetched:
                        cycles += FETCH_CYCLES
                        fetched = True
                    self.ops.append((end, length, cycles))
                else:
                    self.ops.append((end, 0, 1))
            if result.error:
                self.ops.append((8 * len(payload), 0, 1))

        self.engine = None
        self.predecessor = None
        self.arrivals = []
        self.freed = 0
        self.discard = False
        self.go = None
        self.commit_return = None
        self.produced = 0
        self.drained = 0
        self.finished = None
        self.drain_done = None


def merge_tokens(tokens):
    merged = []
    for token in tokens:
        if token[0] == "nibble":
            kind, position, offset, length, _ = merged[-1]
            merged[-1] = (kind, position, offset, length + token[3], token[4])
        else:
            merged.append(token)
    return merged


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:

    def __init__(self, number, lanes):
        self.number = number
        self.lanes = lanes
        self.queue = []
        self.fifo_used = 0
        self.reorder_used = 0
        self.running = None
        self.ready = None
        self.parsed = 0
        self.executed = 0
        self.op_cycles = 0
        self.op_bytes = 0
        self.busy = 0
        self.overhead = 0
        self.idle_empty = 0
        self.idle_go = 0
        self.idle_input = 0
        self.idle_reorder = 0

    def free_words(self, packet, count):
        count = min(count, len(packet.arrivals))
        if count > packet.freed:
            self.fifo_used -= count - packet.freed
            packet.freed = count

    def step(self, time):
        for packet in self.queue:
            if packet.discard:
                self.free_words(packet, packet.words)

        if self.running is None:
            if not self.queue:
                self.idle_empty += 1
                return False
            packet = self.queue[0]
            if packet.go is None or packet.go > time:
                self.idle_go += 1
                return False
            self.running = packet
            overhead = DISPATCH_CYCLES if packet.control else DISPATCH_CYCLES + NEAR_LOAD_CYCLES
            self.ready = time + overhead
            self.parsed = 0
            self.executed = 0
            self.op_cycles = 0
        packet = self.running
        if time < self.ready:
            self.overhead += 1
            return False

        # Parser, one token a cycle into the token queue
        parsed_now = False
        if self.parsed < len(packet.ops) and self.parsed - self.executed < TOKEN_QUEUE:
            end_bit = packet.ops[self.parsed][0]
            landed = bisect.bisect_right(packet.arrivals, time - FIFO_LATENCY)
            last = self.parsed == len(packet.ops) - 1
            if landed == packet.words or (not last and ceil_div(end_bit, 32) <= landed):
                self.parsed += 1
                parsed_now = True
                self.free_words(packet, end_bit // 32)
                if self.parsed == len(packet.ops):
                    packet.discard = True
                    self.free_words(packet, packet.words)

        # Copy unit, one token at a time
        if self.executed >= self.parsed - (1 if parsed_now else 0):
            self.idle_input += 1
            return False
        _, length, cycles = packet.ops[self.executed]
        if self.op_cycles == 0:
            self.op_bytes = length
        productive = ceil_div(length, self.lanes) if length > 1 else length
        stall = cycles - productive
        if self.op_cycles < stall:
            amount = 0
        else:
            amount = min(self.lanes, self.op_bytes)
        if self.reorder_used + amount > REORDER_BYTES:
            self.idle_reorder += 1
            return False
        self.busy += 1
        self.reorder_used += amount
        packet.produced += amount
        self.op_bytes -= amount
        self.op_cycles += 1
        if self.op_cycles >= cycles and self.op_bytes == 0:
            self.executed += 1
            self.op_cycles = 0
        if self.executed == len(packet.ops):
            packet.finished = time
            packet.commit_return = time + 1 + COMMIT_CYCLES
            self.queue.pop(0)
            self.running = None
            return True
        return False


# ----------------------------------------------------------------------------
# Dispatcher, ingress and drain
# ----------------------------------------------------------------------------

class Simulation:

    def __init__(self, packets, lanes, same_engine=False):
        self.packets = packets
        self.unfinished = len(packets)
        self.last_commit = 0
        self.engines = [Engine(number, lanes) for number in range(ENGINES)]
        self.same_engine = same_engine
        self.next_packet = 0
        self.feeding = None
        self.remaining = 0
        self.last_of_flow = {}
        self.drain_index = 0
        self.ingress_stall_slot = 0
        self.ingress_stall_fifo = 0
        self.ingress_stall_order = 0
        self.time = 0

    def in_flight(self, flow, time):
        previous = self.last_of_flow.get(flow)
        if previous is None:
            return None
        if previous.commit_return is not None and previous.commit_return <= time:
            return None
        return previous

    def choose(self, packet, time):
        previous = self.in_flight(packet.flow, time)
        if self.same_engine and previous is not None:
            engine = previous.engine
            return engine if len(engine.queue) < 2 else None
        idle = [engine for engine in self.engines if not engine.queue]
        if idle:
            return idle[0]
        waiting = [engine for engine in self.engines if len(engine.queue) == 1]
        if waiting:
            return min(waiting, key=lambda engine: (engine.fifo_used, engine.number))
        return None

    def dispatch(self, time):
        if self.feeding is None:
            if self.next_packet == len(self.packets):
                return
            if self.next_packet - self.drain_index >= ORDER_QUEUE:
                self.ingress_stall_order += 1
                return
            packet = self.packets[self.next_packet]
            engine = self.choose(packet, time)
            if engine is None:
                self.ingress_stall_slot += 1
                return
            packet.engine = engine
            previous = self.in_flight(packet.flow, time)
            packet.predecessor = previous
            packet.go = time + 1 if previous is None else None
            engine.queue.append(packet)
            self.last_of_flow[packet.flow] = packet
            self.feeding = packet
            self.remaining = packet.words
            self.next_packet += 1
        engine = self.feeding.engine
        if engine.fifo_used >= FIFO_WORDS:
            self.ingress_stall_fifo += 1
            return
        engine.fifo_used += 1
        self.feeding.arrivals.append(time)
        self.remaining -= 1
        if self.remaining == 0:
            self.feeding = None

    def release(self, time):
        for packet in self.packets[:self.next_packet]:
            if packet.go is None and packet.predecessor.commit_return is not None:
                packet.go = packet.predecessor.commit_return

    def drain(self, time):
        if self.drain_index == len(self.packets):
            return
        packet = self.packets[self.drain_index]
        if packet.engine is None:
            return
        available = packet.produced - packet.drained
        if packet.finished is not None and packet.finished < time and available <= DRAIN_BYTES:
            amount = available
            packet.drain_done = time
            self.drain_index += 1
        elif available > DRAIN_BYTES:
            amount = DRAIN_BYTES
        else:
            return
        packet.drained += amount
        packet.engine.reorder_used -= amount

    def run(self, limit=10000000):
        while self.drain_index < len(self.packets):
            self.dispatch(self.time)
            self.release(self.time)
            if self.unfinished:
                for engine in self.engines:
                    if engine.step(self.time):
                        self.unfinished -= 1
                        self.last_commit = self.time
            self.drain(self.time)
            self.time += 1
            if self.time > limit:
                raise RuntimeError("no progress by cycle %d" % limit)
        return self


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def prepare(stream, lanes):
    # stream: (flow, control, payload) in arrival order
    decoder = lzs.Decompressor(workload.FLOWS)
    packets = []
    for index, (flow, control, payload) in enumerate(stream):
        result = None
        if control:
            if payload[:1] == b"\x01":
                decoder.reset_flow(flow)
        else:
            result = decoder.packet(flow, payload)
        packets.append(Packet(index, flow, control, payload, result, lanes))
    return packets


def simulate(stream, lanes, same_engine=False):
    return Simulation(prepare(stream, lanes), lanes, same_engine).run()


def figure(simulation, warmup=workload.WARMUP_PACKETS):
    packets = simulation.packets
    start = packets[warmup - 1].drain_done
    end = packets[-1].drain_done
    output = sum(packet.output for packet in packets[warmup:])
    return 1000.0 * output / (end - start)


def workload_stream(noise=0.0):
    return [(flow, 0, payload) for flow, _, payload in workload.build(noise=noise)]


def engine_time(simulation):
    totals = {"busy": 0, "overhead": 0, "empty": 0, "go": 0, "input": 0, "reorder": 0}
    for engine in simulation.engines:
        totals["busy"] += engine.busy
        totals["overhead"] += engine.overhead
        totals["empty"] += engine.idle_empty
        totals["go"] += engine.idle_go
        totals["input"] += engine.idle_input
        totals["reorder"] += engine.idle_reorder
    return totals


RULES = (("ticket", False), ("same engine", True))


def lane_table(out):
    stream = workload_stream()
    out.write("Workload, egress bytes per 1,000 cycles after warm-up, and engine cycles\n")
    out.write("  %-5s %-12s %7s %7s %7s %7s %7s %7s %7s\n" % (
        "lanes", "rule", "figure", "cycles", "stall", "busy", "go", "reorder", "empty"))
    for lanes in (2, 3, 4):
        for name, same_engine in RULES:
            simulation = simulate(stream, lanes, same_engine)
            times = engine_time(simulation)
            out.write("  %-5d %-12s %7.0f %7d %7d %7d %7d %7d %7d\n" % (
                lanes, name, figure(simulation), simulation.time,
                simulation.ingress_stall_slot + simulation.ingress_stall_fifo +
                simulation.ingress_stall_order,
                times["busy"], times["go"], times["reorder"], times["empty"]))


def ratio_sweep(out, lanes=4, goal=6000.0):
    out.write("Ratio sweep at %d lanes, random bytes mixed into the corpus\n" % lanes)
    out.write("  %-6s %7s %8s %12s %12s\n" % ("noise", "ratio", "literal", "ticket", "same engine"))
    points = []
    for noise in (0.0, 0.02, 0.04, 0.06, 0.08, 0.10, 0.12, 0.15, 0.20):
        packets = workload.build(noise=noise)
        figures = workload.figures(packets)
        stream = [(flow, 0, payload) for flow, _, payload in packets]
        values = [figure(simulate(stream, lanes, same_engine)) for _, same_engine in RULES]
        points.append((figures["ratio"], values))
        out.write("  %-6.2f %7.3f %8.3f %12.0f %12.0f\n" % (
            noise, figures["ratio"], figures["literal_share"], values[0], values[1]))
    points.sort()
    lowest = []
    for column, (name, _) in enumerate(RULES):
        # Lowest ratio above which every point of the sweep meets the goal
        held = None
        for index in range(len(points) - 1, -1, -1):
            if points[index][1][column] < goal:
                break
            held = index
        if held is None:
            out.write("  %s: goal of %.0f not met at the highest ratio\n" % (name, goal))
            lowest.append(None)
            continue
        ratio, value = points[held][0], points[held][1][column]
        if held > 0:
            below_ratio, below_value = points[held - 1][0], points[held - 1][1][column]
            ratio = below_ratio + (goal - below_value) / (value - below_value) * (ratio - below_ratio)
        lowest.append(ratio)
        out.write("  %s: %.0f holds down to a ratio of about %.2f\n" % (name, goal, ratio))
    return lowest


def target_ratio_packet(flow, compressor, size, ratio):
    # Mix random bytes into a JSON stream until the packet compresses to ratio
    text = workload.FlowSource(3, random.Random(flow * 104729 + size), 0.0).take(size)
    low, high = 0.0, 1.0
    best = None
    for _ in range(14):
        noise = (low + high) / 2
        local = random.Random(flow * 7919 + size)
        data = bytes(local.randrange(256) if local.random() < noise else value
                     for value in text)
        payload = lzs.encode_tokens(compressor.tokens(flow, data))
        if best is None or abs(len(data) / len(payload) - ratio) < abs(best[2] - ratio):
            best = (data, payload, len(data) / len(payload))
        if len(data) / len(payload) > ratio:
            low = noise
        else:
            high = noise
    compressor.commit(flow, best[0])
    return best[0], best[1]


HOLD_ORDER = (0, 1, 2, 3, 0, 0, 1, 2, 3)


def hold_stream(repeats=1, size=1500, ratio=2.0):
    compressor = lzs.Compressor(workload.FLOWS)
    stream = []
    for _ in range(repeats):
        for flow in HOLD_ORDER:
            data, payload = target_ratio_packet(flow, compressor, size, ratio)
            stream.append((flow, 0, payload, data))
    return stream


def hold_case(out, lanes=4):
    out.write("Flows 0,1,2,3,0,0,1,2,3, packets of 1,500 output bytes at about 2:1, %d lanes\n"
              % lanes)
    out.write("  %-7s %-12s %6s %9s %8s %8s %8s %8s %7s\n" % (
        "repeats", "rule", "ratio", "commit at", "stall", "idle go", "reorder", "empty",
        "figure"))
    for repeats in (1, 4):
        stream = hold_stream(repeats)
        ratio = sum(len(entry[3]) for entry in stream) / sum(len(entry[2]) for entry in stream)
        for name, same_engine in RULES:
            simulation = simulate([entry[:3] for entry in stream], lanes, same_engine)
            times = engine_time(simulation)
            output = sum(packet.output for packet in simulation.packets)
            out.write("  %-7d %-12s %6.2f %9d %8d %8d %8d %8d %7.0f\n" % (
                repeats, name, ratio, simulation.last_commit,
                simulation.ingress_stall_slot + simulation.ingress_stall_fifo +
                simulation.ingress_stall_order,
                times["go"], times["reorder"], times["empty"],
                1000.0 * output / simulation.time))
            if repeats == 1:
                placement = " ".join("%d:e%d" % (packet.flow, packet.engine.number)
                                     for packet in simulation.packets)
                out.write("  %-7s %-12s placement %s\n" % ("", "", placement))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="workload table only")
    arguments = parser.parse_args()
    lane_table(sys.stdout)
    if not arguments.quick:
        ratio_sweep(sys.stdout)
        hold_case(sys.stdout)


if __name__ == "__main__":
    main()

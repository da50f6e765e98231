# ============================================================================
# workload.py : synthetic throughput workload and its figures
# ============================================================================

import random
import sys

import lzs

SEED = 20481
FLOWS = 16
WARMUP_PACKETS = 16
MEASURED_PACKETS = 84
BURST_CHANCE = 0.15
SMALLEST_PACKET = 64
LARGEST_PACKET = 1500


# ----------------------------------------------------------------------------
# Record sources
# ----------------------------------------------------------------------------

METHODS = ["GET", "GET", "GET", "POST", "PUT"]
PATHS = ["/api/v2/meters/", "/api/v2/alarms/", "/static/app.js", "/login",
         "/api/v2/config/zone/", "/firmware/status", "/telemetry/batch/"]
AGENTS = ["scada-client/4.2.1", "Mozilla/5.0 (X11; Linux x86_64) Gecko/20100101",
          "curl/8.5.0", "plc-gateway/1.9"]
HOSTS = ["hmi.plant.local", "historian.plant.local", "10.20.1.17:8443"]
LEVELS = ["INFO", "INFO", "INFO", "WARN", "DEBUG", "ERROR"]
UNITS = ["pump", "valve", "conveyor", "boiler", "compressor", "chiller"]
EVENTS = ["setpoint changed", "threshold crossed", "link up", "heartbeat",
          "checksum retry", "mode auto"]


def hex_token(rng, length):
    return "".join(rng.choice("0123456789abcdef") for _ in range(length))


def http_record(rng, state):
    state["request"] += 1
    method = rng.choice(METHODS)
    path = rng.choice(PATHS)
    if path.endswith("/"):
        path += str(rng.randrange(1, 4000))
    lines = [
        "%s %s HTTP/1.1" % (method, path),
        "Host: %s" % rng.choice(HOSTS),
        "User-Agent: %s" % state["agent"],
        "Accept: application/json, text/plain, */*",
        "Accept-Encoding: identity",
        "Cookie: session=%s; zone=%d" % (state["session"], state["zone"]),
        "X-Request-Id: %08x" % state["request"],
    ]
    if method != "GET":
        body = '{"value":%d,"unit":"%s","seq":%d}' % (
            rng.randrange(100000), rng.choice(UNITS), state["request"])
        lines.append("Content-Type: application/json")
        lines.append("Content-Length: %d" % len(body))
        text = "\r\n".join(lines) + "\r\n\r\n" + body
    else:
        lines.append("Connection: keep-alive")
        text = "\r\n".join(lines) + "\r\n\r\n"
    if rng.random() < 0.1:
        state["session"] = hex_token(rng, 32)
    return text.encode()


def json_record(rng, state):
    state["time"] += rng.randrange(1, 900)
    record = ('{"ts":%d.%03d,"level":"%s","unit":"%s-%02d","event":"%s",'
              '"value":%.2f,"limit":%d,"trace":"%s"}\n') % (
        state["time"] // 1000, state["time"] % 1000, rng.choice(LEVELS),
        rng.choice(UNITS), rng.randrange(1, 24), rng.choice(EVENTS),
        rng.uniform(0, 500), rng.choice([100, 250, 400, 500]), hex_token(rng, 12))
    return record.encode()


def syslog_record(rng, state):
    state["time"] += rng.randrange(1, 60)
    record = "<%d>gw%02d dcmp[%d]: t=%d %s %s-%d %s, count=%d\n" % (
        rng.choice([134, 134, 131, 132]), state["host"], state["pid"],
        state["time"], rng.choice(LEVELS), rng.choice(UNITS), rng.randrange(1, 9),
        rng.choice(EVENTS), rng.randrange(1000))
    return record.encode()


def header_record(rng, state):
    # IPv4 and UDP headers with a short telemetry body, as a tunnel carries them
    state["sequence"] = (state["sequence"] + 1) & 0xFFFF
    header = bytes([0x45, 0x00, 0x00, 0x4C]) + state["sequence"].to_bytes(2, "big")
    header += bytes([0x40, 0x00, 0x40, 0x11]) + rng.randrange(65536).to_bytes(2, "big")
    header += state["source"] + state["destination"]
    header += state["ports"] + (56).to_bytes(2, "big") + rng.randrange(65536).to_bytes(2, "big")
    body = bytearray(b"TLM1")
    body += state["sequence"].to_bytes(4, "big")
    for channel in range(6):
        state["levels"][channel] += rng.randrange(-3, 4)
        body += channel.to_bytes(2, "big") + (state["levels"][channel] & 0xFFFF).to_bytes(2, "big")
        body += bytes(4)
    body += bytes(rng.randrange(256) for _ in range(4))
    return header + bytes(body)


def blob_record(rng, state):
    # Already compressed or encrypted content that gives literals only
    return bytes(rng.randrange(256) for _ in range(rng.randrange(40, 200)))


# Record mix of each flow as (source, weight)
FLOW_MIX = (
    [[(http_record, 1.0)]] * 3 +
    [[(json_record, 1.0)]] * 3 +
    [[(header_record, 1.0)]] * 3 +
    [[(syslog_record, 1.0)]] * 2 +
    [[(http_record, 0.6), (blob_record, 0.4)]] +
    [[(json_record, 0.5), (header_record, 0.3), (blob_record, 0.2)]] +
    [[(syslog_record, 0.7), (blob_record, 0.3)]] +
    [[(header_record, 0.4), (blob_record, 0.6)]] +
    [[(http_record, 0.5), (blob_record, 0.5)]]
)


class FlowSource:

    def __init__(self, flow, rng, noise):
        self.rng = rng
        self.noise = noise
        self.mix = FLOW_MIX[flow]
        self.buffer = bytearray()
        self.state = {
            "request": rng.randrange(1 << 24),
            "session": hex_token(rng, 32),
            "zone": rng.randrange(1, 12),
            "agent": rng.choice(AGENTS),
            "time": rng.randrange(1 << 40),
            "host": rng.randrange(1, 40),
            "pid": rng.randrange(300, 30000),
            "sequence": rng.randrange(65536),
            "source": bytes([10, 20, rng.randrange(256), rng.randrange(1, 255)]),
            "destination": bytes([10, 30, 0, rng.randrange(1, 255)]),
            "ports": rng.randrange(1024, 65536).to_bytes(2, "big") + (4789).to_bytes(2, "big"),
            "levels": [rng.randrange(20000) for _ in range(6)],
        }

    def take(self, count):
        while len(self.buffer) < count:
            pick = self.rng.random() * sum(weight for _, weight in self.mix)
            for source, weight in self.mix:
                pick -= weight
                if pick < 0:
                    break
            record = bytearray(source(self.rng, self.state))
            if self.noise:
                for index in range(len(record)):
                    if self.rng.random() < self.noise:
                        record[index] = self.rng.randrange(256)
            self.buffer += record
        data = bytes(self.buffer[:count])
        del self.buffer[:count]
        return data


# ----------------------------------------------------------------------------
# Packet stream
# ----------------------------------------------------------------------------

def flow_order(rng, measured):
    # Flows come in shuffled rounds of all 16, and any packet can be followed
    # by more packets of its own flow.
    order = list(range(FLOWS))
    while len(order) < FLOWS + measured:
        round_order = list(range(FLOWS))
        rng.shuffle(round_order)
        for flow in round_order:
            order.append(flow)
            while rng.random() < BURST_CHANCE:
                order.append(flow)
    return order[:FLOWS + measured]


def build(seed=SEED, noise=0.0, measured=MEASURED_PACKETS):
    rng = random.Random(seed)
    sources = [FlowSource(flow, random.Random(rng.randrange(1 << 30)), noise)
               for flow in range(FLOWS)]
    compressor = lzs.Compressor(FLOWS)
    packets = []
    for flow in flow_order(rng, measured):
        size = rng.randint(SMALLEST_PACKET, LARGEST_PACKET)
        data = sources[flow].take(size)
        packets.append((flow, data, compressor.compress(flow, data)))
    return packets


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def figures(packets, warmup=WARMUP_PACKETS):
    decoder = lzs.Decompressor(FLOWS)
    totals = {"output": 0, "input": 0, "warmup_output": 0, "warmup_input": 0,
              "literals": 0, "matches": 0, "match_bytes": 0, "past_start": 0,
              "packets": len(packets), "warmup": warmup}
    for index, (flow, data, payload) in enumerate(packets):
        result = decoder.packet(flow, payload)
        if result.error or bytes(result.data) != data:
            raise RuntimeError("workload packet %d does not decode" % index)
        totals["output"] += len(data)
        totals["input"] += len(payload)
        if index < warmup:
            totals["warmup_output"] += len(data)
            totals["warmup_input"] += len(payload)
            continue
        for kind, position, offset, length, _ in result.tokens:
            if kind == "lit":
                totals["literals"] += 1
            elif kind == "match":
                totals["matches"] += 1
                totals["match_bytes"] += length
                if position < offset:
                    totals["past_start"] += 1
            elif kind == "nibble":
                totals["match_bytes"] += length
    measured = len(packets) - warmup
    output = totals["output"] - totals["warmup_output"]
    payload = totals["input"] - totals["warmup_input"]
    totals["ratio"] = output / payload
    totals["literal_share"] = totals["literals"] / output
    totals["mean_match"] = totals["match_bytes"] / max(totals["matches"], 1)
    totals["past_start_per_packet"] = totals["past_start"] / measured
    totals["mean_output"] = output / measured
    totals["mean_input"] = payload / measured
    return totals


def report(totals, out=sys.stdout):
    rows = [
        ("packets (warm-up)", "%d (%d)" % (totals["packets"], totals["warmup"])),
        ("output bytes, all packets", "%d" % totals["output"]),
        ("input bytes, all packets", "%d" % totals["input"]),
        ("compression ratio", "%.3f" % totals["ratio"]),
        ("literal share of output", "%.3f" % totals["literal_share"]),
        ("mean match length", "%.2f" % totals["mean_match"]),
        ("past-start copies per packet", "%.2f" % totals["past_start_per_packet"]),
        ("mean packet, output bytes", "%.1f" % totals["mean_output"]),
        ("mean packet, input bytes", "%.1f" % totals["mean_input"]),
    ]
    out.write("Workload after %d warm-up packets\n" % totals["warmup"])
    for name, value in rows:
        out.write("  %-32s %12s\n" % (name, value))


if __name__ == "__main__":
    report(figures(build()))

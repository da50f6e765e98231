# ============================================================================
# dcmp_model.py : Kohat-DCMP block model, packets and beats
# ============================================================================

import lzs

FLOWS = 16
COUNTER_MASK = 0xFFFF

OP_FLOW_RESET = 0x01
OP_STATUS = 0x02
OP_STATUS_CLEAR = 0x03

ERR_COMMAND = 5


class IngressPacket:

    def __init__(self, flow, control, data):
        self.flow = flow
        self.control = control
        self.data = bytes(data)

    def __repr__(self):
        return "IngressPacket(%d, %d, %d bytes)" % (self.flow, self.control, len(self.data))


class EgressPacket:

    def __init__(self, flow, status, error, data):
        self.flow = flow
        self.status = status
        self.error = error
        self.data = bytes(data)

    def __eq__(self, other):
        return (self.flow, self.status, self.error, self.data) == \
               (other.flow, other.status, other.error, other.data)

    def __repr__(self):
        return "EgressPacket(%d, %d, %d, %d bytes)" % (
            self.flow, self.status, self.error, len(self.data))


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Block:

    def __init__(self):
        self.decoder = lzs.Decompressor(FLOWS)
        self.good = 0
        self.failed = 0
        self.status = 0
        self.results = []

    def packet(self, packet):
        if packet.control:
            return self._control(packet)
        result = self.decoder.packet(packet.flow, packet.data)
        self.results.append(result)
        if result.error:
            self.failed = (self.failed + 1) & COUNTER_MASK
        else:
            self.good = (self.good + 1) & COUNTER_MASK
        return EgressPacket(packet.flow, 0, result.error, result.data)

    def _control(self, packet):
        self.results.append(None)
        opcode = packet.data[0] if packet.data else 0
        known = bool(packet.data) and opcode in (OP_FLOW_RESET, OP_STATUS, OP_STATUS_CLEAR)
        error = 0 if known else ERR_COMMAND
        if known and opcode == OP_FLOW_RESET:
            self.decoder.reset_flow(packet.flow)

        word = opcode | (packet.flow << 8) | (self.good << 16) | \
            (self.failed << 32) | (self.status << 48)
        if known and opcode == OP_STATUS_CLEAR:
            self.good = 0
            self.failed = 0
            self.status = 0
        else:
            self.status = (self.status + 1) & COUNTER_MASK
        return EgressPacket(packet.flow, 1, error, word.to_bytes(8, "little"))


def run(packets):
    block = Block()
    return [block.packet(packet) for packet in packets]


# ----------------------------------------------------------------------------
# Ingress beats: (tdata, tkeep, tlast, tuser)
# ----------------------------------------------------------------------------

def keep_mask(count):
    return (1 << count) - 1


def ingress_beats(packet, empty_last_beat=False, fill=None, middle_keep=0xFF):
    # fill gives the byte value beyond tkeep on the last beat (zero when None),
    # middle_keep the tkeep of every beat but the last, which carries no meaning
    data = packet.data
    user = packet.flow | (packet.control << 4)
    beats = []
    full = len(data) // 8
    rest = len(data) % 8
    if rest == 0 and full > 0 and not empty_last_beat:
        full -= 1
        rest = 8
    for index in range(full):
        word = int.from_bytes(data[8 * index:8 * index + 8], "little")
        beats.append((word, middle_keep, 0, user))
    tail = bytearray(data[8 * full:8 * full + rest])
    pad = 0 if fill is None else fill
    word = int.from_bytes(bytes(tail) + bytes([pad]) * (8 - len(tail)), "little")
    beats.append((word, keep_mask(len(tail)), 1, user))
    return beats


def packets_from_beats(beats):
    packets = []
    current = None
    for tdata, tkeep, tlast, tuser in beats:
        if current is None:
            current = IngressPacket(tuser & 0xF, (tuser >> 4) & 1, b"")
            collected = bytearray()
        raw = tdata.to_bytes(8, "little")
        if tlast:
            count = bin(tkeep).count("1")
            if tkeep != keep_mask(count):
                raise ValueError("last beat tkeep %02x is not contiguous" % tkeep)
            collected += raw[:count]
            current.data = bytes(collected)
            packets.append(current)
            current = None
        else:
            collected += raw
    if current is not None:
        raise ValueError("beat stream ends inside a packet")
    return packets


# ----------------------------------------------------------------------------
# Egress beats: (tdata, tkeep, tlast, tuser)
# ----------------------------------------------------------------------------

def egress_beats(packet):
    base = packet.flow | (packet.status << 4)
    data = packet.data
    if not data:
        return [(0, 0, 1, base | (packet.error << 5))]
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = start + 8 >= len(data)
        user = base | (packet.error << 5) if last else base
        word = int.from_bytes(chunk + bytes(8 - len(chunk)), "little")
        beats.append((word, keep_mask(len(chunk)), int(last), user))
    return beats


def pack_ingress(beat):
    tdata, tkeep, tlast, tuser = beat
    return (tuser << 73) | (tlast << 72) | (tkeep << 64) | tdata


def pack_egress(beat):
    tdata, tkeep, tlast, tuser = beat
    return (tuser << 73) | (tlast << 72) | (tkeep << 64) | tdata

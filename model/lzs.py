# ============================================================================
# lzs.py : LZS compressor and decompressor
# ============================================================================

WINDOW = 2048
MAX_OFFSET = 2047
SHORT_OFFSET_LIMIT = 128
MAX_OUTPUT = 16384

ERR_NONE = 0
ERR_TRUNCATED = 1
ERR_OFFSET = 2
ERR_OVERLONG = 3

CHAIN_LIMIT = 256


# ----------------------------------------------------------------------------
# Bit packing
# ----------------------------------------------------------------------------

class BitWriter:

    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for shift in range(width - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def put_string(self, text):
        for char in text:
            if char in "01":
                self.bits.append(int(char))

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        out = bytearray()
        for start in range(0, len(padded), 8):
            value = 0
            for bit in padded[start:start + 8]:
                value = (value << 1) | bit
            out.append(value)
        return bytes(out)


class BitReader:

    def __init__(self, data):
        self.data = data
        self.position = 0
        self.length = 8 * len(data)

    def left(self):
        return self.length - self.position

    def get(self, width):
        value = 0
        for _ in range(width):
            byte = self.data[self.position >> 3]
            bit = (byte >> (7 - (self.position & 7))) & 1
            value = (value << 1) | bit
            self.position += 1
        return value


# ----------------------------------------------------------------------------
# Token encoding
# ----------------------------------------------------------------------------

def length_field_bits(length):
    if length < 2:
        raise ValueError("match length below 2")
    if length <= 4:
        return [(length - 2, 2)]
    if length <= 7:
        return [(0b1100 | (length - 5), 4)]
    fields = [(0b1111, 4)]
    rest = length - 8
    while rest >= 15:
        fields.append((0b1111, 4))
        rest -= 15
    fields.append((rest, 4))
    return fields


def put_literal(writer, value):
    writer.put(0, 1)
    writer.put(value, 8)


def put_match(writer, offset, length, force_long=False):
    if offset < SHORT_OFFSET_LIMIT and not force_long:
        if offset == 0:
            raise ValueError("short offset 0 is the end marker")
        writer.put(0b11, 2)
        writer.put(offset, 7)
    else:
        writer.put(0b10, 2)
        writer.put(offset, 11)
    for value, width in length_field_bits(length):
        writer.put(value, width)


def put_end(writer):
    writer.put(0b110000000, 9)


def write_tokens(writer, tokens):
    # Tokens: ("lit", byte), ("match", offset, length), ("long", offset,
    # length) to force the long form, ("bits", "0101"), ("end",)
    for token in tokens:
        kind = token[0]
        if kind == "lit":
            put_literal(writer, token[1])
        elif kind == "match":
            put_match(writer, token[1], token[2])
        elif kind == "long":
            put_match(writer, token[1], token[2], force_long=True)
        elif kind == "bits":
            writer.put_string(token[1])
        elif kind == "end":
            put_end(writer)
        else:
            raise ValueError("unknown token kind %r" % (kind,))


def encode_tokens(tokens, end=True):
    writer = BitWriter()
    write_tokens(writer, tokens)
    if end:
        put_end(writer)
    return writer.to_bytes()


def encoded_bits(tokens):
    writer = BitWriter()
    write_tokens(writer, tokens)
    return len(writer.bits)


# ----------------------------------------------------------------------------
# Greedy compressor with per-flow history
# ----------------------------------------------------------------------------

def greedy_tokens(buffer, start):
    # buffer holds the flow's history followed by the new bytes from index
    # start. Ties go to the nearest source, which also gives short offsets.
    tokens = []
    chains = {}
    inserted = max(start - MAX_OFFSET, 0)
    position = start
    end = len(buffer)
    while position < end:
        while inserted < position:
            chains.setdefault(buffer[inserted:inserted + 2], []).append(inserted)
            inserted += 1

        best_length = 0
        best_source = 0
        if position + 1 < end:
            chain = chains.get(buffer[position:position + 2], ())
            limit = position - MAX_OFFSET
            checked = 0
            for source in reversed(chain):
                if source < limit or checked >= CHAIN_LIMIT:
                    break
                checked += 1
                if best_length and buffer[source + best_length] != buffer[position + best_length]:
                    continue
                length = 2
                while (position + length < end and
                       buffer[source + length] == buffer[position + length]):
                    length += 1
                if length > best_length:
                    best_length = length
                    best_source = source
                    if position + length >= end:
                        break

        if best_length >= 2:
            tokens.append(("match", position - best_source, best_length))
            position += best_length
        else:
            tokens.append(("lit", buffer[position]))
            position += 1
    return tokens


class Compressor:

    def __init__(self, flows=16):
        self.history = [b""] * flows

    def reset_flow(self, flow):
        self.history[flow] = b""

    def tokens(self, flow, data, prefix=()):
        # prefix tokens are taken as given and the rest of data is greedy
        history = self.history[flow]
        produced = bytearray(history)
        for token in prefix:
            if token[0] == "lit":
                produced.append(token[1])
            else:
                offset, length = token[1], token[2]
                for _ in range(length):
                    produced.append(produced[-offset])
        prefix_bytes = bytes(produced[len(history):])
        if not data.startswith(prefix_bytes):
            raise ValueError("prefix tokens do not produce the start of data")
        buffer = history + data
        tokens = list(prefix)
        if len(prefix_bytes) < len(data):
            tokens += greedy_tokens(buffer, len(history) + len(prefix_bytes))
        return tokens

    def commit(self, flow, data):
        self.history[flow] = (self.history[flow] + data)[-WINDOW:]

    def compress(self, flow, data, prefix=()):
        tokens = self.tokens(flow, data, prefix)
        self.commit(flow, data)
        return encode_tokens(tokens)


def produce(history, tokens):
    out = bytearray(history)
    for token in tokens:
        if token[0] == "lit":
            out.append(token[1])
        else:
            for _ in range(token[2]):
                out.append(out[-token[1]])
    return bytes(out[len(history):])


# ----------------------------------------------------------------------------
# Decompressor with the flow ring, head and valid length
# ----------------------------------------------------------------------------

class PacketResult:

    def __init__(self):
        self.data = bytearray()
        self.error = ERR_NONE
        self.tokens = []
        self.head = 0
        self.valid = 0


class FlowState:

    def __init__(self):
        self.ring = bytearray(WINDOW)
        self.head = 0
        self.valid = 0


class Decompressor:

    def __init__(self, flows=16):
        self.flows = [FlowState() for _ in range(flows)]

    def reset_flow(self, flow):
        self.flows[flow].valid = 0

    def packet(self, flow, data):
        state = self.flows[flow]
        result = PacketResult()
        result.head = state.head
        result.valid = state.valid
        self._run(state, BitReader(data), result)
        produced = len(result.data)
        state.head = (state.head + produced) % WINDOW
        if result.error == ERR_NONE:
            state.valid = min(state.valid + produced, WINDOW)
        else:
            state.valid = 0
        return result

    def _copy(self, state, result, offset, length):
        out = result.data
        for _ in range(length):
            if len(out) == MAX_OUTPUT:
                result.error = ERR_OVERLONG
                return False
            position = len(out)
            value = state.ring[(state.head + position - offset) % WINDOW]
            state.ring[(state.head + position) % WINDOW] = value
            out.append(value)
        return True

    def _run(self, state, reader, result):
        # Token records: (kind, position, offset, length, end bit)
        while True:
            if reader.left() < 1:
                result.error = ERR_TRUNCATED
                return
            if reader.get(1) == 0:
                if reader.left() < 8:
                    result.error = ERR_TRUNCATED
                    return
                value = reader.get(8)
                position = len(result.data)
                if position == MAX_OUTPUT:
                    result.error = ERR_OVERLONG
                    return
                state.ring[(state.head + position) % WINDOW] = value
                result.data.append(value)
                result.tokens.append(("lit", position, 0, 1, reader.position))
                continue

            if reader.left() < 1:
                result.error = ERR_TRUNCATED
                return
            short = reader.get(1)
            width = 7 if short else 11
            if reader.left() < width:
                result.error = ERR_TRUNCATED
                return
            offset = reader.get(width)
            if short and offset == 0:
                result.tokens.append(("end", len(result.data), 0, 0, reader.position))
                return

            # Header complete: the offset is checked before the length field is read,
            # so a bad offset gives code 2 even when the data ends inside that field
            position = len(result.data)
            if offset == 0 or offset > position + state.valid:
                result.error = ERR_OFFSET
                return

            if reader.left() < 2:
                result.error = ERR_TRUNCATED
                return
            field = reader.get(2)
            extended = False
            if field < 3:
                length = 2 + field
            else:
                if reader.left() < 2:
                    result.error = ERR_TRUNCATED
                    return
                field = reader.get(2)
                if field < 3:
                    length = 5 + field
                else:
                    length = 8
                    extended = True

            result.tokens.append(("match", position, offset, length, reader.position))
            if not self._copy(state, result, offset, length):
                return

            # Each nibble is a token of its own and gives its bytes when complete
            while extended:
                if reader.left() < 4:
                    result.error = ERR_TRUNCATED
                    return
                nibble = reader.get(4)
                result.tokens.append(("nibble", len(result.data), offset, nibble,
                                      reader.position))
                if not self._copy(state, result, offset, nibble):
                    return
                extended = nibble == 15


def decompress(data, history=b""):
    decoder = Decompressor(1)
    state = decoder.flows[0]
    for value in history[-WINDOW:]:
        state.ring[state.head] = value
        state.head = (state.head + 1) % WINDOW
    state.valid = min(len(history), WINDOW)
    result = decoder.packet(0, data)
    return bytes(result.data), result.error


def compress(data, history=b""):
    compressor = Compressor(1)
    compressor.history[0] = history[-WINDOW:]
    return compressor.compress(0, data)

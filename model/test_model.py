# ============================================================================
# test_model.py : unit tests of the LZS and block models
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcmp_model
import gen_cases
import lzs
import workload


def stream(text):
    # Typed bit string, spaces ignored, zero-padded to a byte
    writer = lzs.BitWriter()
    writer.put_string(text)
    return writer.to_bytes()


END = "110000000"


# ----------------------------------------------------------------------------
# Token table
# ----------------------------------------------------------------------------

class TokenVectors(unittest.TestCase):

    def test_literal(self):
        self.assertEqual(lzs.encode_tokens([("lit", 0x41)]), stream("0 01000001" + END))
        self.assertEqual(lzs.decompress(stream("0 01000001" + END)), (b"A", 0))

    def test_end_marker_only(self):
        self.assertEqual(lzs.encode_tokens([]), bytes([0xC0, 0x00]))
        self.assertEqual(lzs.decompress(bytes([0xC0, 0x00])), (b"", 0))

    def test_short_match_offset_1_length_2(self):
        bits = "0 01000001 11 0000001 00" + END
        self.assertEqual(lzs.encode_tokens([("lit", 0x41), ("match", 1, 2)]), stream(bits))
        self.assertEqual(lzs.decompress(stream(bits)), (b"AAA", 0))

    def test_long_match(self):
        history = bytes(range(256)) * 2
        bits = "10 00100101100 01" + END
        self.assertEqual(lzs.encode_tokens([("match", 300, 3)]), stream(bits))
        self.assertEqual(lzs.decompress(stream(bits), history), (history[-300:-297], 0))

    def test_length_fields(self):
        table = {
            2: "00", 3: "01", 4: "10", 5: "1100", 6: "1101", 7: "1110",
            8: "1111 0000", 22: "1111 1110", 23: "1111 1111 0000",
            37: "1111 1111 1110", 38: "1111 1111 1111 0000",
        }
        for length, field in table.items():
            bits = "0 01011010 11 0000001 " + field + END
            with self.subTest(length=length):
                self.assertEqual(lzs.encode_tokens([("lit", 0x5A), ("match", 1, length)]),
                                 stream(bits))
                self.assertEqual(lzs.decompress(stream(bits)), (b"Z" * (length + 1), 0))

    def test_bits_after_end_marker(self):
        data = stream("0 01000001" + END) + bytes([0x20, 0x41, 0xFF])
        self.assertEqual(lzs.decompress(data), (b"A", 0))

    def test_short_offset_127_and_long_offset_128(self):
        history = bytes(range(200))
        self.assertEqual(lzs.decompress(stream("11 1111111 00" + END), history),
                         (history[-127:-125], 0))
        self.assertEqual(lzs.decompress(stream("10 00010000000 00" + END), history),
                         (history[-128:-126], 0))


# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------

class Errors(unittest.TestCase):

    def test_empty_packet_is_truncated(self):
        self.assertEqual(lzs.decompress(b""), (b"", lzs.ERR_TRUNCATED))

    def test_truncated_literal_gives_nothing(self):
        data = stream("0 01000001 0 01000")
        self.assertEqual(lzs.decompress(data[:2]), (b"A", lzs.ERR_TRUNCATED))

    def test_truncated_header_gives_nothing(self):
        # Six literals put the 2-bit length field of the match across a byte edge
        bits = "0 01000001" * 6 + "11 0000001 01" + END
        self.assertEqual(lzs.decompress(stream(bits)), (b"A" * 9, 0))
        self.assertEqual(lzs.decompress(stream(bits)[:8]), (b"A" * 6, lzs.ERR_TRUNCATED))
        self.assertEqual(lzs.decompress(stream(bits)[:7]), (b"A" * 6, lzs.ERR_TRUNCATED))

    def test_truncated_nibble_keeps_complete_fields(self):
        # Length 38: the header gives 8 bytes and each complete nibble its value
        full = stream("0 01000010 11 0000001 1111 1111 1111 0000" + END)
        self.assertEqual(lzs.decompress(full), (b"B" * 39, 0))
        self.assertEqual(lzs.decompress(full[:3]), (b"B" * 9, lzs.ERR_TRUNCATED))
        self.assertEqual(lzs.decompress(full[:4]), (b"B" * 39, lzs.ERR_TRUNCATED))

    def test_missing_end_marker(self):
        data = stream("0 01000001 0 01000010")
        self.assertEqual(lzs.decompress(data), (b"AB", lzs.ERR_TRUNCATED))

    def test_offset_before_valid_length(self):
        self.assertEqual(lzs.decompress(stream("11 0000001 00" + END)), (b"", lzs.ERR_OFFSET))
        history = b"0123456789"
        ok = stream("0 01000001 11 0001011 00" + END)
        self.assertEqual(lzs.decompress(ok, history), (b"A01", 0))
        bad = stream("0 01000001 11 0001100 00" + END)
        self.assertEqual(lzs.decompress(bad, history), (b"A", lzs.ERR_OFFSET))

    def test_long_offset_zero(self):
        history = bytes(100)
        data = stream("0 01000001 10 00000000000 00" + END)
        self.assertEqual(lzs.decompress(data, history), (b"A", lzs.ERR_OFFSET))

    def test_cut_length_field_after_bad_offset(self):
        # 15 literals and the short header of offset 16, 144 bits, valid length 0
        bits = "0 01000001" * 15 + "11 0010000"
        self.assertEqual(len(stream(bits)), 18)
        self.assertEqual(lzs.decompress(stream(bits)), (b"A" * 15, lzs.ERR_OFFSET))
        self.assertEqual(lzs.decompress(stream(bits), b"x"), (b"A" * 15, lzs.ERR_TRUNCATED))
        history = bytes(range(200))
        for field in gen_cases.CUT_FIELDS:
            for long_form in (False, True):
                header = len(gen_cases.header_bits(1, long_form) + field)
                count = gen_cases.aligned_count(header, 4)
                prefix = [("lit", 0x42)] * count
                with self.subTest(field=field, long_form=long_form):
                    bad = gen_cases.cut_match(prefix, count + 1, field, long_form)
                    self.assertEqual(lzs.decompress(bad), (b"B" * count, lzs.ERR_OFFSET))
                    good = gen_cases.cut_match(prefix, count, field, long_form)
                    self.assertEqual(lzs.decompress(good), (b"B" * count, lzs.ERR_TRUNCATED))
                    if long_form:
                        zero = gen_cases.cut_match(prefix, 0, field, long_form)
                        self.assertEqual(lzs.decompress(zero, history), (b"B" * count, lzs.ERR_OFFSET))

    def test_cut_length_field_at_output_limit(self):
        values = bytes(range(64))
        good = gen_cases.cut_at_limit(values, 1, "11")
        data, error = lzs.decompress(good)
        self.assertEqual((len(data), error), (lzs.MAX_OUTPUT, lzs.ERR_TRUNCATED))
        zero = gen_cases.cut_at_limit(values, 0, "", long_form=True)
        data, error = lzs.decompress(zero)
        self.assertEqual((len(data), error), (lzs.MAX_OUTPUT, lzs.ERR_OFFSET))

    def test_overlong(self):
        exact = lzs.encode_tokens([("lit", 0x43), ("match", 1, lzs.MAX_OUTPUT - 1)])
        self.assertEqual(lzs.decompress(exact), (b"C" * lzs.MAX_OUTPUT, 0))
        over = lzs.encode_tokens([("lit", 0x43), ("match", 1, lzs.MAX_OUTPUT)])
        self.assertEqual(lzs.decompress(over), (b"C" * lzs.MAX_OUTPUT, lzs.ERR_OVERLONG))
        literal = lzs.encode_tokens([("lit", 0x43), ("match", 1, lzs.MAX_OUTPUT - 1),
                                     ("lit", 0x44)])
        self.assertEqual(lzs.decompress(literal), (b"C" * lzs.MAX_OUTPUT, lzs.ERR_OVERLONG))

    def test_flow_state_after_packets(self):
        decoder = lzs.Decompressor(2)
        good = lzs.encode_tokens([("lit", 1), ("match", 1, 99)])
        decoder.packet(0, good)
        self.assertEqual((decoder.flows[0].head, decoder.flows[0].valid), (100, 100))
        decoder.packet(0, lzs.encode_tokens([("match", 100, 2000)]))
        self.assertEqual((decoder.flows[0].head, decoder.flows[0].valid), (52, 2048))
        result = decoder.packet(0, lzs.encode_tokens([("lit", 7)])[:1])
        self.assertEqual(result.error, lzs.ERR_TRUNCATED)
        self.assertEqual((decoder.flows[0].head, decoder.flows[0].valid), (52, 0))
        result = decoder.packet(0, lzs.encode_tokens([("lit", 7), ("match", 2, 2)]))
        self.assertEqual((bytes(result.data), result.error), (b"\x07", lzs.ERR_OFFSET))
        self.assertEqual((decoder.flows[0].head, decoder.flows[0].valid), (53, 0))
        self.assertEqual((decoder.flows[1].head, decoder.flows[1].valid), (0, 0))


# ----------------------------------------------------------------------------
# Compressor round trip
# ----------------------------------------------------------------------------

class RoundTrip(unittest.TestCase):

    def test_workload_corpus(self):
        decoder = lzs.Decompressor(workload.FLOWS)
        for flow, data, payload in workload.build():
            result = decoder.packet(flow, payload)
            self.assertEqual((bytes(result.data), result.error), (data, 0))

    def test_random_data_with_history(self):
        rng = random.Random(5)
        for trial in range(40):
            alphabet = rng.choice([2, 4, 16, 256])
            history = bytes(rng.randrange(alphabet) for _ in range(rng.randrange(0, 3000)))
            data = bytes(rng.randrange(alphabet) for _ in range(rng.randrange(0, 3000)))
            payload = lzs.compress(data, history)
            with self.subTest(trial=trial):
                self.assertEqual(lzs.decompress(payload, history), (data, 0))

    def test_long_runs(self):
        for data in (b"x" * 5000, b"ab" * 3000, bytes(range(256)) * 10):
            self.assertEqual(lzs.decompress(lzs.compress(data)), (data, 0))

    def test_compressor_stays_in_window(self):
        history = bytes(random.Random(9).randrange(256) for _ in range(2048))
        data = history[:40] + history[-40:]
        tokens = lzs.Compressor(1).tokens(0, data)
        compressor = lzs.Compressor(1)
        compressor.history[0] = history
        for token in compressor.tokens(0, data):
            if token[0] == "match":
                self.assertLessEqual(token[1], lzs.MAX_OFFSET)
        self.assertTrue(tokens)


# ----------------------------------------------------------------------------
# Block model and beats
# ----------------------------------------------------------------------------

class Block(unittest.TestCase):

    def test_status_counters(self):
        good = lzs.encode_tokens([("lit", 1)])
        packets = [
            dcmp_model.IngressPacket(0, 1, b"\x02"),
            dcmp_model.IngressPacket(1, 0, good),
            dcmp_model.IngressPacket(1, 0, b""),
            dcmp_model.IngressPacket(2, 0, good),
            dcmp_model.IngressPacket(7, 1, b"\x02\x99"),
            dcmp_model.IngressPacket(8, 1, b"\x03"),
            dcmp_model.IngressPacket(9, 1, b"\x02"),
            dcmp_model.IngressPacket(10, 1, b"\x44"),
            dcmp_model.IngressPacket(11, 1, b""),
        ]
        egress = dcmp_model.run(packets)
        words = [int.from_bytes(packet.data, "little") for packet in egress]
        self.assertEqual(words[0], 0x0000000000000002)
        self.assertEqual(words[4], 0x0001000100020702)
        self.assertEqual(words[5], 0x0002000100020803)
        self.assertEqual(words[6], 0x0000000000000902)
        self.assertEqual(words[7], 0x0001000000000A44)
        self.assertEqual(words[8], 0x0002000000000B00)
        self.assertEqual([packet.error for packet in egress], [0, 0, 1, 0, 0, 0, 0, 5, 5])
        self.assertEqual([packet.status for packet in egress], [1, 0, 0, 0, 1, 1, 1, 1, 1])

    def test_flow_reset(self):
        first = lzs.encode_tokens([("lit", 1), ("lit", 2)])
        copy = lzs.encode_tokens([("match", 2, 2)])
        egress = dcmp_model.run([
            dcmp_model.IngressPacket(3, 0, first),
            dcmp_model.IngressPacket(4, 0, first),
            dcmp_model.IngressPacket(3, 1, b"\x01"),
            dcmp_model.IngressPacket(3, 0, copy),
            dcmp_model.IngressPacket(4, 0, copy),
        ])
        self.assertEqual([(packet.error, packet.data) for packet in egress[3:]],
                         [(lzs.ERR_OFFSET, b""), (0, b"\x01\x02")])

    def test_egress_beats(self):
        empty = dcmp_model.egress_beats(dcmp_model.EgressPacket(5, 0, 1, b""))
        self.assertEqual(empty, [(0, 0, 1, 5 | 1 << 5)])
        beats = dcmp_model.egress_beats(dcmp_model.EgressPacket(6, 0, 2, bytes(range(11))))
        self.assertEqual([(keep, last, user) for _, keep, last, user in beats],
                         [(0xFF, 0, 6), (0x07, 1, 6 | 2 << 5)])
        self.assertEqual(beats[1][0], 0x0A0908)
        status = dcmp_model.egress_beats(dcmp_model.EgressPacket(9, 1, 5, bytes(8)))
        self.assertEqual(status, [(0, 0xFF, 1, 9 | 1 << 4 | 5 << 5)])
        self.assertEqual(dcmp_model.pack_egress((0x1122, 0x03, 1, 0xB9)),
                         0xB9 << 73 | 1 << 72 | 0x03 << 64 | 0x1122)
        self.assertEqual(dcmp_model.pack_ingress((0x33, 0xFF, 0, 0x1F)),
                         0x1F << 73 | 0xFF << 64 | 0x33)

    def test_ingress_beats(self):
        for size in range(0, 25):
            packet = dcmp_model.IngressPacket(size % 16, size % 2, bytes(range(size)))
            for options in ({}, {"empty_last_beat": True}, {"fill": 0xEE, "middle_keep": 0}):
                beats = dcmp_model.ingress_beats(packet, **options)
                back = dcmp_model.packets_from_beats(beats)
                self.assertEqual(len(back), 1)
                self.assertEqual((back[0].flow, back[0].control, back[0].data),
                                 (packet.flow, packet.control, packet.data))
        beats = dcmp_model.ingress_beats(dcmp_model.IngressPacket(0, 0, bytes(16)),
                                         empty_last_beat=True)
        self.assertEqual([keep for _, keep, _, _ in beats], [0xFF, 0xFF, 0x00])
        with self.assertRaises(ValueError):
            dcmp_model.packets_from_beats([(0, 0x05, 1, 0)])


class CaseFiles(unittest.TestCase):

    def test_committed_cases_match_the_model(self):
        files, _ = gen_cases.generate()
        for name, text in sorted(files.items()):
            with self.subTest(name=name):
                path = os.path.join(gen_cases.CASE_DIRECTORY, name)
                self.assertTrue(os.path.exists(path), name + " is missing")
                with open(path) as handle:
                    self.assertEqual(handle.read(), text)


if __name__ == "__main__":
    unittest.main()

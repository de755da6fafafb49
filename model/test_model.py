import itertools
import random
import unittest

from fec_model import (
    BITS_OF_CHECK,
    CHECK_OF_BIT,
    GROUPS,
    LANES,
    LIFTING,
    MEMORY,
    OPCODE_LENGTH,
    OPCODE_NONE,
    OPCODE_READ,
    OPCODE_READ_CLEAR,
    OPCODE_THRESHOLD,
    POSITION_BITS,
    SHIFT,
    WINDOW,
    BinaryChannel,
    ChainEncoder,
    DecoderModel,
    TileModel,
    crc16,
    decode_packet,
    flip_bits,
    make_packet,
    parse_response,
    popcount,
    row_syndrome,
)

TILE_LATENCY = WINDOW + 1
TOP_LATENCY = WINDOW + 6


def explicit_graph(positions):
    checks = {}
    for row in range(positions):
        for check in range(LIFTING):
            members = set()
            for k in range(MEMORY + 1):
                if row - k < 0:
                    continue
                for group in range(GROUPS):
                    members.add((row - k, LIFTING * group + (check + SHIFT[k][group]) % LIFTING))
            checks[(row, check)] = members
    return checks


def chain(frames, length, seed=1, lead=4):
    # a chain start, a few data words, then frames of header and data
    encoder = ChainEncoder(seed)
    words = [("data", encoder.data(tail=index == lead - 1)) for index in range(lead)]
    for _ in range(frames):
        words.append(("header", encoder.header()))
        words += [("data", encoder.data(tail=index == length - 1)) for index in range(length)]
    words.append(("header", encoder.header()))
    words += [("data", encoder.data()) for _ in range(3)]
    return words


def run_tile(words, errors=None, threshold=2, gated=False, window=WINDOW):
    errors = errors or {}
    tile = TileModel(window, gated=gated)
    for _ in range(4):
        tile.step(0, 0, 0, 0, threshold, 0)
    outputs = []
    for index, (kind, word) in enumerate(words):
        received = 0 if kind == "header" else flip_bits(word, errors.get(index, ()))
        outputs.append(tile.step(1, 1, index == 0, kind == "header", threshold, received))
    for _ in range(window + 2):
        outputs.append(tile.step(1, 0, 0, 0, threshold, 0))
    return [outputs[index + window + 1] for index in range(len(words))], tile


def residual_errors(words, outputs):
    return sum(popcount(word ^ output.dec_data) for (_, word), output in zip(words, outputs))


class CodeTests(unittest.TestCase):
    def test_graph_has_no_four_cycles(self):
        checks = explicit_graph(10)
        for first, second in itertools.combinations(checks.values(), 2):
            self.assertLessEqual(len(first & second), 1)

        membership = {}
        for key, members in checks.items():
            if key[0] >= MEMORY:
                self.assertEqual(len(members), 12)
            for bit in members:
                membership.setdefault(bit, []).append(key)
        for (position, _), keys in membership.items():
            if position < 10 - MEMORY:
                self.assertEqual(len(keys), 3)

    def test_check_tables_match_graph(self):
        for k in range(MEMORY + 1):
            for bit in range(POSITION_BITS):
                self.assertIn(bit, BITS_OF_CHECK[k][CHECK_OF_BIT[k][bit]])

        checks = explicit_graph(3)
        rng = random.Random(5)
        words = [rng.getrandbits(POSITION_BITS) for _ in range(3)]
        syndrome = row_syndrome((words[2], words[1], words[0]))
        for check in range(LIFTING):
            parity = 0
            for position, bit in checks[(2, check)]:
                parity ^= (words[position] >> bit) & 1
            self.assertEqual((syndrome >> check) & 1, parity)

    def test_encoder_satisfies_every_row(self):
        for length in (16, 17, 33):
            words = [word for _, word in chain(4, length, seed=length)]
            positions = [0, 0] + words
            for t in range(2, len(positions)):
                self.assertEqual(row_syndrome((positions[t], positions[t - 1], positions[t - 2])), 0)

        encoder = ChainEncoder(9)
        encoder.data()
        encoder.data(tail=True)
        self.assertEqual(encoder.tail_rank, 2 * LIFTING - 1)

    def test_crc_check_value(self):
        message = int.from_bytes(b"123456789", "big")
        self.assertEqual(crc16(message, 72), 0x29B1)
        self.assertTrue(decode_packet(0).rejected)
        self.assertFalse(decode_packet(make_packet(OPCODE_NONE)).rejected)

    def test_packet_rules(self):
        self.assertTrue(decode_packet(flip_bits(make_packet(OPCODE_READ), (30,))).rejected)
        self.assertTrue(decode_packet(make_packet(5)).rejected)
        self.assertTrue(decode_packet(make_packet(OPCODE_THRESHOLD, address=8, value=1)).rejected)
        self.assertTrue(decode_packet(make_packet(OPCODE_LENGTH, value=15)).rejected)
        self.assertEqual(decode_packet(make_packet(OPCODE_LENGTH, value=16)).frame_length, 16)
        broadcast = decode_packet(make_packet(OPCODE_THRESHOLD, address=15, value=0xFFF1))
        self.assertEqual((broadcast.threshold_mask, broadcast.threshold), ((1 << LANES) - 1, 1))
        self.assertTrue(decode_packet(make_packet(OPCODE_READ_CLEAR, address=9)).clear)


class TileTests(unittest.TestCase):
    def test_single_error_is_corrected(self):
        words = chain(1, 16)
        frame = [index for index, (kind, _) in enumerate(words) if kind == "data"][4:20]
        self.assertEqual(words[frame[-1] + 1][0], "header")
        for index in frame:
            for bit in range(POSITION_BITS):
                outputs, _ = run_tile(words, {index: (bit,)})
                self.assertEqual(residual_errors(words, outputs), 0, (index, bit))
                self.assertEqual(outputs[index].stat_corrected, 1)
                self.assertEqual(sum(output.stat_unsatisfied for output in outputs), 0)

    def test_two_errors_sharing_one_check(self):
        words = chain(1, 24)
        t = 16
        uncorrected = {}
        for distance in (1, 2):
            for check in range(LIFTING):
                for newer, older in itertools.product(range(GROUPS), repeat=2):
                    errors = {
                        t: (int(BITS_OF_CHECK[0][check][newer]),),
                        t - distance: (int(BITS_OF_CHECK[distance][check][older]),),
                    }
                    gated, tile = run_tile(words, errors, gated=True)
                    ungated, _ = run_tile(words, errors)
                    self.assertEqual(gated, ungated)
                    left = residual_errors(words, ungated)
                    if left:
                        uncorrected.setdefault((distance, newer, older), set()).add(left)

        # at W = 5 a group 0 and group 3 pair of t and t - 1 keeps both errors, in every check
        self.assertEqual(uncorrected, {(1, 0, 3): {2}, (1, 3, 0): {2}})

    def test_two_errors_at_window_six(self):
        words = chain(1, 24)
        uncorrected = {}
        for distance in (1, 2):
            for check in (0, 5, 11):
                for newer, older in itertools.product(range(GROUPS), repeat=2):
                    errors = {
                        16: (int(BITS_OF_CHECK[0][check][newer]),),
                        16 - distance: (int(BITS_OF_CHECK[distance][check][older]),),
                    }
                    outputs, _ = run_tile(words, errors, window=6)
                    left = residual_errors(words, outputs)
                    if left:
                        uncorrected.setdefault((distance, newer, older), set()).add(left)

        # one more iteration corrects one error of the pair
        self.assertEqual(uncorrected, {(1, 0, 3): {1}, (1, 3, 0): {1}})

    def test_two_errors_at_window_seven(self):
        words = chain(1, 24)
        for check in (0, 5, 11):
            for newer, older in ((0, 3), (3, 0), (1, 2)):
                errors = {16: (int(BITS_OF_CHECK[0][check][newer]),), 15: (int(BITS_OF_CHECK[1][check][older]),)}
                outputs, _ = run_tile(words, errors, window=7)
                self.assertEqual(residual_errors(words, outputs), 0)

    def test_gated_mode_agrees_at_worst_rate(self):
        words = chain(6, 40, seed=3)
        channel = BinaryChannel(1e-2, 4)
        errors = {}
        for index, (kind, word) in enumerate(words):
            if kind == "data":
                noise = channel.corrupt(0, POSITION_BITS)
                errors[index] = tuple(bit for bit in range(POSITION_BITS) if (noise >> bit) & 1)
        gated, tile = run_tile(words, errors, gated=True)
        ungated, _ = run_tile(words, errors)
        self.assertEqual(gated, ungated)
        self.assertGreater(tile.held_bits, 0)

    def test_tile_latency(self):
        tile = TileModel()
        tile.step(0, 0, 0, 0, 2, 0)
        outputs = [tile.step(1, index == 3, 1, 0, 2, 0x1234 if index == 3 else 0) for index in range(12)]
        self.assertEqual([output.dec_valid for output in outputs].index(True), 3 + TILE_LATENCY)
        self.assertEqual(outputs[3 + TILE_LATENCY].dec_data, 0x1234)

    def test_tile_reset_alone(self):
        words = chain(3, 20, seed=6)
        channel = BinaryChannel(3e-2, 8)
        received = [0 if kind == "header" else channel.corrupt(word, POSITION_BITS) for kind, word in words]

        histories = []
        for seed in (1, 2):
            rng = random.Random(seed)
            tile = TileModel(gated=True)
            tile.step(0, 0, 0, 0, 2, 0)
            for _ in range(30):
                tile.step(1, rng.random() < 0.8, rng.getrandbits(1), rng.random() < 0.1, rng.randrange(4),
                          rng.getrandbits(POSITION_BITS))
            outputs = []
            for _ in range(3):
                outputs.append(tile.step(0, 1, 0, 0, 3, rng.getrandbits(POSITION_BITS)))
            for index, (kind, _) in enumerate(words):
                outputs.append(tile.step(1, 1, 0, kind == "header", 2, received[index]))
            histories.append(outputs)

        self.assertEqual(histories[0], histories[1])
        outputs = histories[0]
        for output in outputs[:3 + TILE_LATENCY]:
            self.assertEqual((output.dec_valid, output.dec_data, output.stat_corrected), (False, 0, 0))
        self.assertTrue(outputs[3 + TILE_LATENCY].dec_valid)
        self.assertEqual(outputs[3 + TILE_LATENCY].dec_data, received[0])

    def test_idle_inputs_are_ignored(self):
        words = chain(2, 20, seed=7)
        results = []
        for seed in (None, 3):
            rng = random.Random(seed)
            tile = TileModel()
            tile.step(0, 0, 0, 0, 2, 0)
            outputs = []
            for index, (kind, word) in enumerate(words):
                if index % 9 == 5:
                    garbage = rng.getrandbits(POSITION_BITS) if seed else 0
                    flags = rng.getrandbits(2) if seed else 0
                    outputs.append(tile.step(1, 0, flags & 1, flags >> 1, 2, garbage))
                outputs.append(tile.step(1, 1, 0, kind == "header", 2, 0 if kind == "header" else word))
            results.append(outputs)
        self.assertEqual(results[0], results[1])


def top_word(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= value << (POSITION_BITS * lane)
    return word


class TopStream:
    def __init__(self, seed=1):
        self.encoders = [ChainEncoder(seed * 16 + lane) for lane in range(LANES)]
        self.model = DecoderModel()
        self.inputs = []
        self.outputs = []
        self.clean = []

    def cycle(self, rst_n=1, valid=0, frame=0, data=0, clean=None):
        self.inputs.append((rst_n, valid, frame, data))
        self.clean.append(clean)
        self.outputs.append(self.model.step(rst_n, valid, frame, data))

    def reset(self, cycles=8):
        for _ in range(cycles):
            self.cycle(rst_n=0, valid=1, data=random.Random(len(self.inputs)).getrandbits(512))

    def header(self, packet, rst_n=1):
        for encoder in self.encoders:
            encoder.header()
        self.cycle(rst_n, 1, 1, packet, None)
        return len(self.inputs) - 1

    def frame(self, length, errors=None, rst_n=None):
        errors = errors or {}
        for index in range(length):
            clean = top_word([encoder.data(tail=index == length - 1) for encoder in self.encoders])
            low = rst_n is not None and index in rst_n
            self.cycle(0 if low else 1, 1, 0, flip_bits(clean, errors.get(index, ())), clean)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def egress(self, index):
        return self.outputs[index + TOP_LATENCY]


class TopTests(unittest.TestCase):
    def test_latency(self):
        stream = TopStream()
        stream.reset()
        first = stream.header(make_packet(OPCODE_LENGTH, value=16))
        stream.frame(16, {3: (7, 300)})
        stream.header(make_packet(OPCODE_NONE))
        stream.frame(16)
        stream.idle(TOP_LATENCY + 2)

        valid = [output.egr_valid for output in stream.outputs]
        self.assertEqual(valid.index(True), first + TOP_LATENCY)
        for index, clean in enumerate(stream.clean):
            if clean is not None:
                self.assertEqual(stream.egress(index).egr_data, clean)
        self.assertTrue(stream.egress(first).egr_frame)
        self.assertEqual(stream.egress(first).egr_data, 0)
        for output in stream.outputs:
            if not output.egr_valid:
                self.assertEqual((output.egr_frame, output.egr_data), (False, 0))

    def test_counter_snapshot_and_clear(self):
        stream = TopStream(seed=2)
        stream.reset()
        stream.header(make_packet(OPCODE_LENGTH, value=16))
        stream.frame(16, {4: (1,), 15: (64 * 3 + 5,)})
        rejected = stream.header(flip_bits(make_packet(OPCODE_READ), (12,)))
        stream.frame(16, {15: (64 * 3 + 9,)})
        read = stream.header(make_packet(OPCODE_READ))
        stream.frame(9)
        clear = stream.header(make_packet(OPCODE_READ_CLEAR))
        stream.frame(16, {0: (64 * 6 + 2,), 15: (64 * 6 + 40,)})
        final = stream.header(make_packet(OPCODE_READ))
        stream.frame(16)
        stream.idle(TOP_LATENCY + 2)

        self.assertEqual(stream.egress(rejected).egr_data, 0)

        response = parse_response(stream.egress(read).egr_data)
        self.assertEqual(response.corrected, [1, 0, 0, 2, 0, 0, 0, 0])
        self.assertEqual(response.unsatisfied, [0] * LANES)
        self.assertEqual((response.alignment_errors, response.rejected_packets), (0, 1))

        # the clearing read misses its own misplaced header, which is counted after the clear
        response = parse_response(stream.egress(clear).egr_data)
        self.assertEqual(response.corrected, [1, 0, 0, 2, 0, 0, 0, 0])
        self.assertEqual((response.alignment_errors, response.rejected_packets), (0, 1))

        response = parse_response(stream.egress(final).egr_data)
        self.assertEqual(response.corrected, [0, 0, 0, 0, 0, 0, 2, 0])
        self.assertEqual((response.alignment_errors, response.rejected_packets), (1, 0))

    def test_decoder_reset_alone(self):
        stream = TopStream(seed=3)
        stream.reset()
        stream.header(make_packet(OPCODE_LENGTH, value=16))
        stream.frame(16)
        stream.header(make_packet(OPCODE_THRESHOLD, address=15, value=0))
        stream.frame(16, rst_n={9, 10, 11})
        low = [index for index, (rst_n, *_) in enumerate(stream.inputs) if not rst_n]
        reset_edge = low[-3]
        after = low[-1] + 1

        stream.header(make_packet(OPCODE_NONE))
        stream.frame(16, {8: (64 * 2 + 17,)})
        late = stream.header(make_packet(OPCODE_READ))
        stream.frame(16)
        later = stream.header(make_packet(OPCODE_READ))
        stream.frame(16)
        stream.idle(TOP_LATENCY + 2)

        for index in range(reset_edge, after + TOP_LATENCY):
            self.assertFalse(stream.outputs[index].egr_valid, index)
        self.assertTrue(stream.outputs[after + TOP_LATENCY].egr_valid)
        self.assertEqual(stream.egress(after).egr_data, stream.clean[after])

        # threshold back to 2 corrects the error, length back to 1024 makes the next header misplaced
        for index, clean in enumerate(stream.clean):
            if clean is not None and index > after:
                self.assertEqual(stream.egress(index).egr_data, clean)
        response = parse_response(stream.egress(late).egr_data)
        self.assertEqual(response.corrected, [0, 0, 1, 0, 0, 0, 0, 0])
        self.assertEqual((response.alignment_errors, response.rejected_packets), (0, 0))
        self.assertEqual(parse_response(stream.egress(later).egr_data).alignment_errors, 1)


if __name__ == "__main__":
    unittest.main()

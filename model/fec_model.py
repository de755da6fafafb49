import math
import random
from dataclasses import dataclass, field

import numpy as np

# code
WINDOW = 5
LANES = 8
LIFTING = 16
GROUPS = 4
POSITION_BITS = LIFTING * GROUPS
WORD_BITS = POSITION_BITS * LANES
MEMORY = 2
SHIFT = (
    (0, 0, 0, 0),
    (0, 8, 12, 3),
    (9, 3, 13, 7),
)

# registers
FRAME_LENGTH_RESET = 1024
FRAME_LENGTH_MINIMUM = 16
THRESHOLD_RESET = 2
BROADCAST_ADDRESS = 15
COUNT_MAXIMUM = (1 << 24) - 1
EVENT_MAXIMUM = (1 << 16) - 1

# packet
OPCODE_NONE = 0
OPCODE_THRESHOLD = 1
OPCODE_LENGTH = 2
OPCODE_READ = 3
OPCODE_READ_CLEAR = 4
CRC_POLYNOMIAL = 0x1021
CRC_INIT = 0xFFFF
PAYLOAD_BITS = 48

MASK16 = (1 << LIFTING) - 1
MASK64 = (1 << POSITION_BITS) - 1


def check_of_bit(k, bit):
    group, index = divmod(bit, LIFTING)
    return (index - SHIFT[k][group]) % LIFTING


def bits_of_check(k, check):
    return [LIFTING * group + (check + SHIFT[k][group]) % LIFTING for group in range(GROUPS)]


CHECK_OF_BIT = [np.array([check_of_bit(k, bit) for bit in range(POSITION_BITS)]) for k in range(MEMORY + 1)]
BITS_OF_CHECK = [np.array([bits_of_check(k, check) for check in range(LIFTING)]) for k in range(MEMORY + 1)]


def rotate_right(value, amount):
    return ((value >> amount) | (value << (LIFTING - amount))) & MASK16


def group_of(word, group):
    return (word >> (LIFTING * group)) & MASK16


def row_syndrome(positions):
    # positions are the words of t, t-1 and t-2
    syndrome = 0
    for k, word in enumerate(positions):
        for group in range(GROUPS):
            syndrome ^= rotate_right(group_of(word, group), SHIFT[k][group])
    return syndrome


def popcount(value):
    return bin(value).count("1")


def lane_of(word, lane):
    return (word >> (POSITION_BITS * lane)) & MASK64


def bits_of(word, width=POSITION_BITS):
    return np.array([(word >> bit) & 1 for bit in range(width)], dtype=bool)


def word_of(bits):
    return int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")


# encoder

def solve_gf2(columns, target, unknowns):
    equations = []
    for row in range(unknowns):
        mask = 0
        for column in range(unknowns):
            mask |= ((columns[column] >> row) & 1) << column
        equations.append([mask, (target >> row) & 1])

    pivots = []
    remaining = list(equations)
    for column in range(unknowns):
        chosen = None
        for equation in remaining:
            if (equation[0] >> column) & 1:
                chosen = equation
                break
        if chosen is None:
            continue
        remaining.remove(chosen)
        for equation in equations:
            if equation is not chosen and (equation[0] >> column) & 1:
                equation[0] ^= chosen[0]
                equation[1] ^= chosen[1]
        pivots.append((column, chosen))

    for equation in remaining:
        assert equation[0] == 0 and equation[1] == 0, "tail system is inconsistent"

    # free variables stay zero
    solution = 0
    for column, equation in pivots:
        solution |= equation[1] << column
    return solution, len(pivots)


class ChainEncoder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.previous = 0
        self.before_previous = 0
        self.tail_rank = None

    def push(self, word):
        self.before_previous = self.previous
        self.previous = word
        return word

    def header(self):
        return self.push(0)

    def data(self, tail=False):
        if tail:
            return self.push(self.tail_word())
        information = self.random.getrandbits(3 * LIFTING)
        parity = row_syndrome((information, self.previous, self.before_previous))
        return self.push(information | (parity << (3 * LIFTING)))

    def tail_word(self):
        information = self.random.getrandbits(2 * LIFTING)
        own_known = row_syndrome((information, self.previous, self.before_previous))
        header_known = row_syndrome((0, information, self.previous))
        target = own_known | (header_known << LIFTING)

        columns = []
        for unknown in range(2 * LIFTING):
            word = 1 << (2 * LIFTING + unknown)
            own = row_syndrome((word, 0, 0))
            header = row_syndrome((0, word, 0))
            columns.append(own | (header << LIFTING))

        solution, rank = solve_gf2(columns, target, 2 * LIFTING)
        self.tail_rank = rank
        return information | (solution << (2 * LIFTING))


# channel

class BinaryChannel:
    def __init__(self, error_rate, seed):
        self.error_rate = error_rate
        self.random = random.Random(seed)
        self.gap = self.next_gap()
        self.errors = 0
        self.bits = 0

    def next_gap(self):
        if self.error_rate <= 0.0:
            return math.inf
        uniform = 1.0 - self.random.random()
        return int(math.log(uniform) / math.log(1.0 - self.error_rate))

    def corrupt(self, word, width):
        mask = 0
        position = self.gap
        while position < width:
            mask |= 1 << position
            position += 1 + self.next_gap()
        self.gap = position - width
        self.errors += popcount(mask)
        self.bits += width
        return word ^ mask


def flip_bits(word, bits):
    for bit in bits:
        word ^= 1 << bit
    return word


# packets

def crc16(value, width=PAYLOAD_BITS):
    crc = CRC_INIT
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def make_packet(opcode, address=0, value=0, reserved=0, crc=None):
    payload = (opcode & 0xF) | ((address & 0xF) << 4) | ((value & 0xFFFF) << 8) | ((reserved & 0xFFFFFF) << 24)
    if crc is None:
        crc = crc16(payload)
    return payload | (crc << PAYLOAD_BITS)


@dataclass
class PacketDecision:
    rejected: bool = False
    threshold_mask: int = 0
    threshold: int = 0
    frame_length: int = None
    read: bool = False
    clear: bool = False


def decode_packet(packet):
    payload = packet & ((1 << PAYLOAD_BITS) - 1)
    opcode = packet & 0xF
    address = (packet >> 4) & 0xF
    value = (packet >> 8) & 0xFFFF
    rejected = (
        crc16(payload) != packet >> PAYLOAD_BITS
        or opcode > OPCODE_READ_CLEAR
        or (opcode == OPCODE_THRESHOLD and LANES <= address < BROADCAST_ADDRESS)
        or (opcode == OPCODE_LENGTH and value < FRAME_LENGTH_MINIMUM)
    )
    if rejected:
        return PacketDecision(rejected=True)

    decision = PacketDecision()
    if opcode == OPCODE_THRESHOLD:
        decision.threshold_mask = (1 << LANES) - 1 if address == BROADCAST_ADDRESS else 1 << address
        decision.threshold = value & 3
    elif opcode == OPCODE_LENGTH:
        decision.frame_length = value
    elif opcode in (OPCODE_READ, OPCODE_READ_CLEAR):
        decision.read = True
        decision.clear = opcode == OPCODE_READ_CLEAR
    return decision


@dataclass
class Response:
    corrected: list
    unsatisfied: list
    alignment_errors: int
    rejected_packets: int


def parse_response(word):
    corrected = []
    unsatisfied = []
    for lane in range(LANES):
        value = lane_of(word, lane)
        corrected.append(value & COUNT_MAXIMUM)
        unsatisfied.append((value >> 24) & COUNT_MAXIMUM)
    return Response(corrected, unsatisfied, lane_of(word, 0) >> 48, lane_of(word, 1) >> 48)


def make_response(corrected, unsatisfied, alignment_errors, rejected_packets):
    word = 0
    for lane in range(LANES):
        value = corrected[lane] | (unsatisfied[lane] << 24)
        if lane == 0:
            value |= alignment_errors << 48
        if lane == 1:
            value |= rejected_packets << 48
        word |= value << (POSITION_BITS * lane)
    return word


# tile

@dataclass
class TileOutput:
    dec_valid: bool = False
    dec_data: int = 0
    stat_corrected: int = 0
    stat_unsatisfied: int = 0


@dataclass
class PortRegister:
    valid: bool = False
    first: bool = False
    header: bool = False
    data: int = 0


class Slot:
    def __init__(self):
        self.c = np.zeros(POSITION_BITS, dtype=bool)
        self.d = np.zeros(POSITION_BITS, dtype=bool)
        self.r = np.zeros(POSITION_BITS, dtype=np.int8)
        self.s = np.zeros(LIFTING, dtype=bool)
        self.e1 = np.zeros(LIFTING, dtype=bool)
        self.e2 = np.zeros(LIFTING, dtype=bool)
        self.valid = False
        self.header = False
        self.start = False
        self.erased = True

    def iterates(self):
        return self.valid and not self.header

    def row_clean(self):
        return not (self.erased or self.s.any() or self.e1.any())


NO_BITS = np.zeros(POSITION_BITS, dtype=bool)


def row_sum(vectors):
    # vectors holds one 64-bit vector per k, None for a position that is gone
    parity = np.zeros(LIFTING, dtype=bool)
    count = np.zeros(LIFTING, dtype=np.int8)
    for k, vector in enumerate(vectors):
        if vector is None:
            continue
        gathered = vector[BITS_OF_CHECK[k]]
        parity ^= np.logical_xor.reduce(gathered, axis=1)
        count += gathered.sum(axis=1, dtype=np.int8)
    return parity, count


class TileModel:
    def __init__(self, window=WINDOW, gated=False):
        self.window_length = window
        self.gated = gated
        self.window = [Slot() for _ in range(window)]
        self.port = PortRegister()
        self.threshold = THRESHOLD_RESET
        self.output = None
        self.slot_cycles = 0
        self.held_bits = 0
        self.held_rows = 0

    def step(self, rst_n, pos_valid, pos_first, pos_header, cfg_threshold, pos_data):
        if rst_n:
            self.advance()
        else:
            self.reset()
        self.port = PortRegister(bool(pos_valid) and bool(rst_n), bool(pos_first), bool(pos_header), pos_data)
        self.threshold = cfg_threshold
        return self.output

    def reset(self):
        # data fields keep their contents, as the data flops have no reset
        for slot in self.window:
            slot.valid = False
            slot.header = False
            slot.start = False
            slot.erased = True
        self.output = TileOutput()

    def held(self):
        window = self.window
        length = self.window_length

        def rows_clean(position):
            return all(q < length and window[q].row_clean() for q in range(position, position + MEMORY + 1))

        quiet = [not slot.iterates() or rows_clean(position) for position, slot in enumerate(window)]
        bits_held = [position > 0 and quiet[position] for position in range(length)]
        rows_held = [
            position > 0 and quiet[position] and quiet[position - 1] and (position < 2 or quiet[position - 2])
            for position in range(length)
        ]
        return bits_held, rows_held

    def advance(self):
        window = self.window
        length = self.window_length
        newest = length - 1
        threshold = self.threshold

        if self.gated:
            bits_held, rows_held = self.held()
            self.slot_cycles += length
            self.held_bits += sum(bits_held)
            self.held_rows += sum(rows_held)

        # retire
        oldest = window[0]
        if oldest.valid:
            self.output = TileOutput(
                True,
                word_of(oldest.d),
                int((oldest.d ^ oldest.c).sum()),
                0 if oldest.erased else int(oldest.s.sum()),
            )
        else:
            self.output = TileOutput()

        # iterate
        flips = [NO_BITS] * length
        decisions = [slot.d for slot in window]
        reliabilities = [slot.r for slot in window]
        for position in range(1, length):
            slot = window[position]
            if not slot.iterates():
                continue
            erased = slot.r == 0
            unsatisfied = np.zeros(POSITION_BITS, dtype=np.int8)
            satisfied = np.zeros(POSITION_BITS, dtype=np.int8)
            for k in range(MEMORY + 1):
                if position + k > newest:
                    continue
                row = window[position + k]
                if row.erased:
                    continue
                index = CHECK_OF_BIT[k]
                definite = ~row.e1[index] | (~row.e2[index] & erased)
                syndrome = row.s[index]
                unsatisfied += definite & syndrome
                satisfied += definite & ~syndrome

            flip = (unsatisfied >= 1) & (unsatisfied - satisfied >= slot.r + threshold - 1)
            fall = ~flip & (unsatisfied > satisfied)
            rise = ~flip & (satisfied > unsatisfied) & erased
            reliability = slot.r.copy()
            reliability[fall] = np.maximum(reliability[fall] - 1, 0)
            reliability[rise] = 1
            reliability[flip] = 1
            flips[position] = flip
            decisions[position] = slot.d ^ flip
            reliabilities[position] = reliability

        # erased flags as the rows count them
        counted = [NO_BITS] * length
        for position in range(1, length):
            if window[position].iterates():
                counted[position] = reliabilities[position] == 0

        # rows
        syndromes = [slot.s for slot in window]
        any_erased = [slot.e1 for slot in window]
        two_erased = [slot.e2 for slot in window]
        for position in range(1, length):
            flipped, _ = row_sum([flips[position - k] if position >= k else None for k in range(MEMORY + 1)])
            _, count = row_sum([counted[position - k] if position >= k else None for k in range(MEMORY + 1)])
            syndromes[position] = window[position].s ^ flipped
            any_erased[position] = count >= 1
            two_erased[position] = count >= 2

        # new position
        port = self.port
        written = Slot()
        written.valid = port.valid
        written.header = port.header
        if port.header:
            written.r[:] = 3
        else:
            written.c = bits_of(port.data)
            written.d = written.c.copy()
            written.r[:] = 2
        syndrome, _ = row_sum([written.c, decisions[newest], decisions[newest - 1]])
        _, count = row_sum([NO_BITS, counted[newest], counted[newest - 1]])
        written.s = syndrome
        written.e1 = count >= 1
        written.e2 = count >= 2
        previous = window[newest]
        written.start = port.valid and (port.first or not previous.valid)
        written.erased = not port.valid or written.start or previous.start

        # commit
        for position in range(1, length):
            slot = window[position]
            if self.gated and bits_held[position]:
                assert np.array_equal(decisions[position], slot.d), "held bit state changed"
                assert np.array_equal(reliabilities[position], slot.r), "held bit state changed"
            # an erased row is never read, so its stale contents may stay behind a closed gate
            if self.gated and rows_held[position] and not slot.erased:
                assert np.array_equal(syndromes[position], slot.s), "held row changed"
                assert np.array_equal(any_erased[position], slot.e1), "held row changed"
                assert np.array_equal(two_erased[position], slot.e2), "held row changed"
            slot.d = decisions[position]
            slot.r = reliabilities[position]
            slot.s = syndromes[position]
            slot.e1 = any_erased[position]
            slot.e2 = two_erased[position]
        self.window = window[1:] + [written]


# top

@dataclass
class ControlWord:
    valid: bool = False
    header: bool = False
    read: bool = False
    clear: bool = False
    alignment_error: bool = False
    rejected: bool = False


@dataclass
class IngressRegister:
    valid: bool = False
    frame: bool = False
    data: int = 0


@dataclass
class StageRegister:
    control: ControlWord = field(default_factory=ControlWord)
    first: bool = False
    data: int = 0
    packet: int = 0
    decision: PacketDecision = field(default_factory=PacketDecision)


@dataclass
class EgressOutput:
    egr_valid: bool = False
    egr_frame: bool = False
    egr_data: int = 0


class FrameAligner:
    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.count = 0
        self.previous_accepted = False

    def accept(self, valid, header, frame_length):
        # returns the chain start flag and the alignment error of this cycle
        if not valid:
            error = self.locked and self.count < frame_length
            self.previous_accepted = False
            return False, error

        start = not self.previous_accepted
        error = False
        if header:
            if self.locked and self.count != frame_length:
                error = True
                start = True
            self.count = 0
            self.locked = True
        else:
            if self.locked and self.count == frame_length:
                error = True
                start = True
            self.count += 1
        self.previous_accepted = True
        return start, error


def saturating_add(value, increment, maximum):
    return min(value + increment, maximum)


class CounterBank:
    def __init__(self):
        self.reset()

    def reset(self):
        self.corrected = [0] * LANES
        self.unsatisfied = [0] * LANES
        self.alignment_errors = 0
        self.rejected_packets = 0

    def response(self):
        return make_response(self.corrected, self.unsatisfied, self.alignment_errors, self.rejected_packets)

    def count(self, control, outputs):
        for lane, output in enumerate(outputs):
            self.corrected[lane] = saturating_add(self.corrected[lane], output.stat_corrected, COUNT_MAXIMUM)
            self.unsatisfied[lane] = saturating_add(self.unsatisfied[lane], output.stat_unsatisfied, COUNT_MAXIMUM)
        self.alignment_errors = saturating_add(self.alignment_errors, int(control.alignment_error), EVENT_MAXIMUM)
        self.rejected_packets = saturating_add(self.rejected_packets, int(control.rejected), EVENT_MAXIMUM)


class DecoderModel:
    def __init__(self, window=WINDOW, gated=False):
        self.window_length = window
        self.latency = window + 6
        self.tiles = [TileModel(window, gated) for _ in range(LANES)]
        self.tile_outputs = [TileOutput() for _ in range(LANES)]
        self.aligner = FrameAligner()
        self.counters = CounterBank()
        self.output = None
        self.clear_pipeline()

    def clear_pipeline(self):
        self.ingress = IngressRegister()
        self.align = StageRegister()
        self.check = StageRegister()
        self.apply = StageRegister()
        self.delay = [ControlWord() for _ in range(self.window_length + 2)]
        self.thresholds = [THRESHOLD_RESET] * LANES
        self.frame_length = FRAME_LENGTH_RESET

    def step(self, rst_n, ing_valid, ing_frame, ing_data):
        if not rst_n:
            for tile in self.tiles:
                tile.step(0, 0, 0, 0, THRESHOLD_RESET, 0)
            self.tile_outputs = [TileOutput() for _ in range(LANES)]
            self.aligner.reset()
            self.counters.reset()
            self.clear_pipeline()
            self.output = EgressOutput()
            return self.output

        # egress and counters
        control = self.delay[-1]
        for lane in range(LANES):
            assert self.tile_outputs[lane].dec_valid == control.valid, "tile and control delay disagree"
        if not control.valid:
            data = 0
        elif control.header:
            data = self.counters.response() if control.read else 0
        else:
            data = 0
            for lane in range(LANES):
                data |= self.tile_outputs[lane].dec_data << (POSITION_BITS * lane)
        if control.clear:
            self.counters.reset()
        self.counters.count(control, self.tile_outputs)
        self.output = EgressOutput(control.valid, control.valid and control.header, data)

        # tiles
        apply = self.apply
        self.tile_outputs = [
            tile.step(
                1,
                apply.control.valid,
                apply.first,
                apply.control.header,
                self.thresholds[lane],
                lane_of(apply.data, lane),
            )
            for lane, tile in enumerate(self.tiles)
        ]
        self.delay = [apply.control] + self.delay[:-1]

        # apply
        check = self.check
        decision = check.decision
        thresholds = list(self.thresholds)
        frame_length = self.frame_length
        if check.control.valid and check.control.header:
            for lane in range(LANES):
                if (decision.threshold_mask >> lane) & 1:
                    thresholds[lane] = decision.threshold
            if decision.frame_length is not None:
                frame_length = decision.frame_length
        data = 0 if check.control.header else check.data
        next_apply = StageRegister(check.control, check.first, data)

        # check
        align = self.align
        control = align.control
        if control.valid and control.header:
            decision = decode_packet(align.packet)
            control = ControlWord(
                True, True, decision.read, decision.clear, control.alignment_error, decision.rejected
            )
        else:
            decision = PacketDecision()
        next_check = StageRegister(control, align.first, align.data, 0, decision)

        # align
        ingress = self.ingress
        header = ingress.valid and ingress.frame
        start, error = self.aligner.accept(ingress.valid, header, self.frame_length)
        control = ControlWord(ingress.valid, header, alignment_error=error)
        next_align = StageRegister(control, start, ingress.data, lane_of(ingress.data, 0) if header else 0)

        # ingress
        next_ingress = IngressRegister(bool(ing_valid), bool(ing_frame), ing_data)

        self.apply = next_apply
        self.thresholds = thresholds
        self.frame_length = frame_length
        self.check = next_check
        self.align = next_align
        self.ingress = next_ingress
        return self.output

    def held_fractions(self):
        slot_cycles = sum(tile.slot_cycles for tile in self.tiles)
        if slot_cycles == 0:
            return 0.0, 0.0
        held_bits = sum(tile.held_bits for tile in self.tiles)
        held_rows = sum(tile.held_rows for tile in self.tiles)
        return held_bits / slot_cycles, held_rows / slot_cycles

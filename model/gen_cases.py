import os
import random
import sys
from dataclasses import dataclass

from fec_model import (
    BITS_OF_CHECK,
    LANES,
    OPCODE_LENGTH,
    OPCODE_NONE,
    OPCODE_READ,
    OPCODE_READ_CLEAR,
    OPCODE_THRESHOLD,
    POSITION_BITS,
    THRESHOLD_RESET,
    WINDOW,
    WORD_BITS,
    BinaryChannel,
    ChainEncoder,
    DecoderModel,
    TileModel,
    flip_bits,
    make_packet,
    popcount,
)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RESET_CYCLES = 8
TILE_LATENCY = WINDOW + 1
TOP_LATENCY = WINDOW + 6


@dataclass
class Cycle:
    kind: str = "idle"
    rst_n: int = 1
    packet: int = 0
    flips: tuple = ()
    clean: bool = False
    first: bool = None
    threshold: int = THRESHOLD_RESET
    marker: bool = None
    garbage: bool = False


@dataclass
class RunFigures:
    name: str
    cycles: int
    data_bits: int = 0
    channel_errors: int = 0
    residual_errors: int = 0
    corrected_bits: int = 0
    held_bits: float = 0.0
    held_rows: float = 0.0

    def line(self):
        bits = max(self.data_bits, 1)
        return (
            f"{self.name:16s} cycles {self.cycles:5d}  input BER {self.channel_errors / bits:.2e}"
            f"  output BER {self.residual_errors / bits:.2e}  corrected {self.corrected_bits / bits:.2e}"
            f"  held bits {self.held_bits:.3f} rows {self.held_rows:.3f}"
        )


def next_kinds(cycles):
    following = [None] * len(cycles)
    upcoming = None
    for index in range(len(cycles) - 1, -1, -1):
        following[index] = upcoming
        if cycles[index].kind != "idle":
            upcoming = cycles[index].kind
    return following


def write_run(name, lines, stim_digits, expect_digits):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cycles.hex"), "w") as handle:
        handle.write(f"{len(lines):x}\n")
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        handle.writelines(f"{stim:0{stim_digits}x}\n" for stim, _ in lines)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.writelines(f"{expect:0{expect_digits}x}\n" for _, expect in lines)


# tile runs

def encode_tile(cycles, error_rate, seed):
    encoder = ChainEncoder(seed)
    channel = BinaryChannel(error_rate, seed + 1)
    garbage = random.Random(seed + 2)
    following = next_kinds(cycles)
    words = []
    previous_valid = False
    for index, cycle in enumerate(cycles):
        if cycle.kind == "idle":
            data = garbage.getrandbits(POSITION_BITS) if cycle.garbage else 0
            words.append((None, data, bool(cycle.garbage and garbage.getrandbits(1))))
            previous_valid = False
            continue
        if cycle.kind == "header":
            clean = encoder.header()
            received = 0
        else:
            clean = encoder.data(tail=following[index] == "header")
            received = clean if cycle.clean else channel.corrupt(clean, POSITION_BITS)
            received = flip_bits(received, cycle.flips)
        first = cycle.first if cycle.first is not None else not previous_valid
        words.append((clean, received, first))
        previous_valid = cycle.rst_n == 1
    return words


def run_tile(name, cycles, error_rate, seed):
    words = encode_tile(cycles, error_rate, seed)
    tile = TileModel(WINDOW, gated=True)
    lines = []
    outputs = []
    for index, (cycle, (clean, received, first)) in enumerate(zip(cycles, words)):
        valid = cycle.kind != "idle"
        header = cycle.kind == "header" or (not valid and cycle.garbage and index % 3 == 0)
        stim = (
            (cycle.rst_n << 69)
            | (int(valid) << 68)
            | (int(first) << 67)
            | (int(header) << 66)
            | (cycle.threshold << 64)
            | received
        )
        output = tile.step(cycle.rst_n, valid, first, header, cycle.threshold, received)
        outputs.append(output)
        lines.append(stim)

    expect_lines = [0]
    for output in outputs[:-1]:
        expect_lines.append(
            (1 << 79)
            | (int(output.dec_valid) << 76)
            | (output.stat_corrected << 69)
            | (output.stat_unsatisfied << 64)
            | output.dec_data
        )
    write_run(name, list(zip(lines, expect_lines)), 18, 20)

    figures = RunFigures(name, len(cycles))
    for index, (cycle, (clean, received, first)) in enumerate(zip(cycles, words)):
        if cycle.kind != "data" or index + TILE_LATENCY >= len(outputs):
            continue
        output = outputs[index + TILE_LATENCY]
        if not output.dec_valid:
            continue
        figures.data_bits += POSITION_BITS
        figures.channel_errors += popcount(clean ^ received)
        figures.residual_errors += popcount(clean ^ output.dec_data)
        figures.corrected_bits += output.stat_corrected
    figures.held_bits = tile.held_bits / max(tile.slot_cycles, 1)
    figures.held_rows = tile.held_rows / max(tile.slot_cycles, 1)
    return figures


def reset_cycles():
    return [Cycle(rst_n=0) for _ in range(RESET_CYCLES)]


def tile_frames(count, length, **settings):
    cycles = []
    for _ in range(count):
        cycles.append(Cycle("header", **settings))
        cycles.extend(Cycle("data", **settings) for _ in range(length))
    return cycles


def shared_check_pair(distance, check, group_new, group_old):
    # bit of position t and bit of position t - distance in one check of row t
    newer = int(BITS_OF_CHECK[0][check][group_new])
    older = int(BITS_OF_CHECK[distance][check][group_old])
    return newer, older


def tile_workload():
    cycles = reset_cycles() + tile_frames(23, 64)
    return run_tile("tile_workload", cycles, 1e-2, 101)


def tile_gating():
    cycles = reset_cycles() + tile_frames(30, 48)
    rng = random.Random(202)
    data = [index for index, cycle in enumerate(cycles) if cycle.kind == "data"]
    for event, index in enumerate(data[100::24]):
        if cycles[index - 1].kind != "data" or cycles[index - 2].kind != "data":
            continue
        kind = event % 3
        check = rng.randrange(16)
        if kind == 2:
            cycles[index].flips = (rng.randrange(POSITION_BITS),)
            continue
        distance = 1 if kind == 0 else 2
        if cycles[index - distance].kind != "data":
            continue
        newer, older = shared_check_pair(distance, check, rng.randrange(4), rng.randrange(4))
        cycles[index].flips = (newer,)
        cycles[index - distance].flips = (older,)
    return run_tile("tile_gating", cycles, 1e-4, 202)


def tile_reset():
    cycles = reset_cycles() + tile_frames(24, 40)
    rng = random.Random(303)

    # four cycles low in mid-frame, the first word after it marked as a chain start
    for index in range(300, 304):
        cycles[index].rst_n = 0
    cycles[304].first = True

    # one cycle low, the tile marks the chain start on its own
    cycles[520].rst_n = 0
    cycles[521].first = False

    # one cycle low on a header, threshold moving during the reset
    header = next(index for index in range(700, 760) if cycles[index].kind == "header")
    cycles[header].rst_n = 0
    cycles[header].threshold = 3
    cycles[header + 1].first = False

    for index in list(range(290, 310)) + list(range(512, 530)) + list(range(header - 8, header + 8)):
        if cycles[index].kind == "data" and rng.random() < 0.3:
            cycles[index].flips = (rng.randrange(POSITION_BITS),)
    return run_tile("tile_reset", cycles, 3e-3, 303)


def tile_mixed():
    rng = random.Random(404)
    cycles = reset_cycles()
    while len(cycles) < 2000:
        length = rng.randrange(16, 41)
        frame = [Cycle("header")] + [Cycle("data") for _ in range(length)]
        if rng.random() < 0.3:
            frame[rng.randrange(1, len(frame))].first = True
        if rng.random() < 0.2:
            frame[0].first = True
        for cycle in frame:
            cycles.append(cycle)
            if rng.random() < 0.04:
                cycles.extend(Cycle("idle", garbage=True) for _ in range(rng.randrange(1, 9)))
        if rng.random() < 0.5:
            cycles.extend(Cycle("idle", garbage=True) for _ in range(rng.randrange(1, 8)))

    # half of the words after a gap leave the chain start to the tile
    for previous, cycle in zip(cycles[RESET_CYCLES:], cycles[RESET_CYCLES + 1:]):
        if previous.kind == "idle" and cycle.kind != "idle" and cycle.first is None and rng.random() < 0.5:
            cycle.first = False

    # thresholds hold for stretches, with 0 kept short because it miscorrects
    index = RESET_CYCLES
    while index < len(cycles):
        span = rng.randrange(5, 80)
        value = rng.choice((1, 2, 2, 3, 3))
        if rng.random() < 0.1:
            value = 0
            span = rng.randrange(1, 4)
        for cycle in cycles[index:index + span]:
            cycle.threshold = value
        index += span
    cycles = cycles[:2000]
    return run_tile("tile_mixed", cycles, 5e-3, 404)


def noise(rng, rate):
    return tuple(bit for bit in range(POSITION_BITS) if rng.random() < rate)


def tile_thresholds():
    rng = random.Random(505)

    # every threshold for a whole frame at a moderate rate
    cycles = reset_cycles()
    for frame in range(24):
        cycles += tile_frames(1, 48, threshold=frame % 4)

    # T = 0 at a high rate, so that most bits flip and the counts are large
    for cycle in tile_frames(8, 48, threshold=0):
        if cycle.kind == "data":
            cycle.flips = noise(rng, 0.05)
        cycles.append(cycle)

    # a new threshold in every cycle
    for cycle in tile_frames(10, 48):
        cycle.threshold = rng.randrange(4)
        if cycle.kind == "data" and rng.random() < 0.3:
            cycle.flips = noise(rng, 0.02)
        cycles.append(cycle)
    return run_tile("tile_thresholds", cycles, 5e-3, 505)


def tile_erasures():
    rng = random.Random(606)
    cycles = reset_cycles()

    # T = 3 lets bits fall to erased instead of flipping, and short spans of the
    # other thresholds then act on erased bits and erased checks
    while len(cycles) < 6000:
        frame = tile_frames(1, rng.randrange(24, 64))
        rate = rng.choice((0.02, 0.05, 0.1, 0.5))
        for cycle in frame:
            if cycle.kind == "data":
                cycle.flips = noise(rng, rate)
        cycles += frame
    index = RESET_CYCLES
    while index < len(cycles):
        span = rng.randrange(1, 12)
        value = 3 if rng.random() < 0.6 else rng.randrange(3)
        for cycle in cycles[index:index + span]:
            cycle.threshold = value
        index += span
    return run_tile("tile_erasures", cycles, 0.0, 606)


def tile_sparse():
    rng = random.Random(707)
    cycles = reset_cycles() + tile_frames(300, 40)

    # The ring moves one slot per cycle, so events 13 cycles apart visit every slot phase.
    for event, index in enumerate(range(60, len(cycles) - 60, 13)):
        if any(cycle.kind != "data" for cycle in cycles[index - 2:index + 2]):
            continue
        kind = event % 8
        check = rng.randrange(16)
        if kind in (0, 1):
            # isolated error, then the same with a chain start right after it
            cycles[index].flips = (rng.randrange(POSITION_BITS),)
            if kind == 1:
                cycles[index + 1].first = True
        elif kind in (2, 3, 4):
            # two errors sharing one check of row t, from t - 1 or t - 2
            distance = 1 if kind == 2 else 2
            newer, older = shared_check_pair(distance, check, rng.randrange(4), rng.randrange(4))
            cycles[index].flips = (newer,)
            cycles[index - distance].flips = (older,)
            if kind == 4:
                cycles[index + 1].first = True
        elif kind == 5:
            # error in a chain start, whose own row and the next are erased
            cycles[index].first = True
            cycles[index].flips = (rng.randrange(POSITION_BITS),)
        elif kind == 6:
            # error in the word after a chain start
            cycles[index - 1].first = True
            cycles[index].flips = (rng.randrange(POSITION_BITS),)
        else:
            # error right before an idle cycle, and one right after it
            cycles[index].flips = (rng.randrange(POSITION_BITS),)
            cycles[index + 1] = Cycle("idle", garbage=True)
            cycles[index + 2].flips = (rng.randrange(POSITION_BITS),)

    # resets in mid-traffic, with errors in flight, leave stale rows behind
    for start in range(1500, len(cycles) - 100, 1700):
        for index in range(start - 6, start):
            if cycles[index].kind == "data":
                cycles[index].flips = (rng.randrange(POSITION_BITS),)
        for index in range(start, start + 1 + start % 3):
            cycles[index].rst_n = 0
    return run_tile("tile_sparse", cycles, 1e-4, 707)


# top runs

def encode_top(cycles, error_rate, seed, header_errors):
    encoders = [ChainEncoder(seed * 16 + lane) for lane in range(LANES)]
    channel = BinaryChannel(error_rate, seed + 1)
    garbage = random.Random(seed + 2)
    following = next_kinds(cycles)
    words = []
    for index, cycle in enumerate(cycles):
        if cycle.kind == "idle":
            data = garbage.getrandbits(WORD_BITS) if cycle.garbage else 0
            words.append((None, data))
            continue
        clean = 0
        if cycle.kind == "header":
            for encoder in encoders:
                encoder.header()
            clean = cycle.packet
        else:
            tail = following[index] == "header"
            for lane, encoder in enumerate(encoders):
                clean |= encoder.data(tail) << (POSITION_BITS * lane)
        exposed = not cycle.clean and (header_errors or cycle.kind == "data")
        received = channel.corrupt(clean, WORD_BITS) if exposed else clean
        words.append((clean, flip_bits(received, cycle.flips)))
    return words


def run_top(name, cycles, error_rate, seed, header_errors=False):
    words = encode_top(cycles, error_rate, seed, header_errors)
    decoder = DecoderModel(WINDOW, gated=True)
    lines = []
    outputs = []
    corrected = []
    for cycle, (clean, received) in zip(cycles, words):
        valid = cycle.kind != "idle"
        frame = cycle.kind == "header" if cycle.marker is None else cycle.marker
        lines.append((cycle.rst_n << 514) | (int(valid) << 513) | (int(frame) << 512) | received)
        outputs.append(decoder.step(cycle.rst_n, valid, frame, received))
        corrected.append(sum(output.stat_corrected for output in decoder.tile_outputs))

    expect_lines = [0]
    for output in outputs[:-1]:
        expect_lines.append(
            (1 << 515) | (int(output.egr_valid) << 513) | (int(output.egr_frame) << 512) | output.egr_data
        )
    write_run(name, list(zip(lines, expect_lines)), 132, 132)

    figures = RunFigures(name, len(cycles))
    for index, (cycle, (clean, received)) in enumerate(zip(cycles, words)):
        if cycle.kind != "data" or index + TOP_LATENCY >= len(outputs):
            continue
        output = outputs[index + TOP_LATENCY]
        if not output.egr_valid:
            continue
        figures.data_bits += WORD_BITS
        figures.channel_errors += popcount(clean ^ received)
        figures.residual_errors += popcount(clean ^ output.egr_data)
        figures.corrected_bits += corrected[index + TOP_LATENCY - 1]
    figures.held_bits, figures.held_rows = decoder.held_fractions()
    return figures


def length_packet(length):
    return make_packet(OPCODE_LENGTH, value=length)


def threshold_packet(address, threshold):
    return make_packet(OPCODE_THRESHOLD, address=address, value=threshold)


NOOP = make_packet(OPCODE_NONE)
READ = make_packet(OPCODE_READ)
READ_CLEAR = make_packet(OPCODE_READ_CLEAR)


def top_frame(packet, length, **settings):
    header = Cycle("header", packet=packet, **settings)
    return [header] + [Cycle("data") for _ in range(length)]


def flush():
    return [Cycle("idle") for _ in range(TOP_LATENCY + 2)]


def workload():
    cycles = reset_cycles() + top_frame(length_packet(64), 64, clean=True)
    for frame in range(1, 23):
        packet = READ if frame % 4 == 0 else NOOP
        if frame == 14:
            packet = READ_CLEAR
        cycles += top_frame(packet, 64)
    return run_top("workload", cycles, 1e-2, 12, header_errors=True)


def gating():
    rng = random.Random(22)
    cycles = reset_cycles() + top_frame(length_packet(48), 48)
    for frame in range(1, 14):
        cycles += top_frame(READ if frame % 5 == 0 else NOOP, 48)
    cycles += flush()
    data = [index for index, cycle in enumerate(cycles) if cycle.kind == "data"]
    for event, index in enumerate(data[60::9]):
        lane = rng.randrange(LANES)
        base = POSITION_BITS * lane
        kind = event % 3
        if kind == 2 or cycles[index - 2].kind != "data" or cycles[index - 1].kind != "data":
            cycles[index].flips += (base + rng.randrange(POSITION_BITS),)
            continue
        distance = 1 if kind == 0 else 2
        newer, older = shared_check_pair(distance, rng.randrange(16), rng.randrange(4), rng.randrange(4))
        cycles[index].flips += (base + newer,)
        cycles[index - distance].flips += (base + older,)
    return run_top("gating", cycles, 1e-4, 22)


def termination():
    rng = random.Random(33)
    cycles = reset_cycles() + top_frame(length_packet(32), 32)
    for frame in range(1, 14):
        cycles += top_frame(READ if frame % 4 == 0 else NOOP, 32)
    cycles += flush()
    headers = [index for index, cycle in enumerate(cycles) if cycle.kind == "header"][1:]
    for number, header in enumerate(headers):
        for lane in range(LANES):
            back = 1 if (number + lane) % 2 == 0 else 2
            bit = POSITION_BITS * lane + rng.randrange(POSITION_BITS)
            cycles[header - back].flips += (bit,)
    return run_top("termination", cycles, 0.0, 33)


def reset():
    length = 40
    plan = [
        length_packet(length),
        threshold_packet(3, 1),
        make_packet(7),
        READ,
        length_packet(length),
        READ,
        length_packet(length),
        READ_CLEAR,
        length_packet(length),
        length_packet(length),
        READ,
        length_packet(length),
        READ,
        length_packet(length),
        length_packet(length),
        READ,
        READ,
    ]
    cycles = reset_cycles()
    for packet in plan:
        cycles += top_frame(packet, length)
    cycles += flush()
    headers = [index for index, cycle in enumerate(cycles) if cycle.kind == "header"]

    # four cycles low in mid-frame
    for index in range(headers[3] + 17, headers[3] + 21):
        cycles[index].rst_n = 0

    # one cycle low in mid-frame
    cycles[headers[8] + 23].rst_n = 0

    # one cycle low on a header, so the data words after it arrive unlocked
    cycles[headers[13]].rst_n = 0
    return run_top("reset", cycles, 1e-3, 44)


def tx_reset():
    cycles = reset_cycles() + top_frame(length_packet(48), 48)
    for frame in range(1, 10):
        cycles += top_frame(READ if frame % 3 == 0 else NOOP, 48)
    cycles += flush()
    return run_top("tx_reset", cycles, 1e-3, 55)


def idle():
    cycles = reset_cycles()
    cycles += top_frame(length_packet(32), 32)
    cycles += top_frame(NOOP, 32)

    # one idle cycle inside a frame
    frame = top_frame(READ, 32)
    frame.insert(15, Cycle("idle", garbage=True))
    cycles += frame

    # gaps of 1 to W + 1 cycles between frames
    for gap in range(1, WINDOW + 2):
        cycles += [Cycle("idle", garbage=gap % 2 == 0, marker=gap == 3) for _ in range(gap)]
        cycles += top_frame(READ if gap == WINDOW + 1 else NOOP, 32)

    # idle right after a header
    frame = top_frame(NOOP, 32)
    frame.insert(1, Cycle("idle"))
    cycles += frame
    cycles += top_frame(READ, 32)

    # idle after the last word of a frame and before its header, and two idles inside
    cycles += [Cycle("idle")]
    frame = top_frame(NOOP, 32)
    frame.insert(30, Cycle("idle"))
    frame.insert(8, Cycle("idle"))
    cycles += frame
    cycles += top_frame(READ_CLEAR, 32)
    cycles += top_frame(READ, 32)
    cycles += flush()
    return run_top("idle", cycles, 1e-3, 66)


def align():
    length = 32
    cycles = reset_cycles()
    cycles += top_frame(length_packet(length), length)
    cycles += top_frame(NOOP, length)

    # early header
    cycles += top_frame(READ, 20)
    cycles += top_frame(READ, length)

    # late header, a missing header followed by a misplaced one
    cycles += top_frame(NOOP, length + 3)
    cycles += top_frame(READ, length)

    # header word that arrives without its marker
    cycles += top_frame(NOOP, length)
    cycles += top_frame(NOOP, length, marker=False)
    cycles += top_frame(READ, length)

    # two headers in a row
    cycles += [Cycle("header", packet=NOOP)]
    cycles += top_frame(READ, length)
    cycles += top_frame(NOOP, length)

    # length write for its own frame, then an early header carrying a length write
    cycles += top_frame(length_packet(24), 24)
    cycles += top_frame(READ, 24)
    cycles += top_frame(NOOP, 10)
    cycles += top_frame(length_packet(length), length)
    cycles += top_frame(READ_CLEAR, length)
    cycles += top_frame(READ, length)

    # recovery
    cycles += top_frame(NOOP, length)
    cycles += top_frame(READ, length)
    cycles += flush()
    return run_top("align", cycles, 1e-3, 77)


def packets():
    length = 32
    plan = [
        (length_packet(length), length),
        (threshold_packet(2, 3), length),
        (READ, length),
        (threshold_packet(15, 1), length),
        (READ_CLEAR, length),
        (flip_bits(READ, (20,)), length),
        (make_packet(5), length),
        (make_packet(15, address=3), length),
        (threshold_packet(9, 3), length),
        (threshold_packet(14, 3), length),
        (READ, length),
        (threshold_packet(15, 3), length),
        (length_packet(15), length),
        (length_packet(0), length),
        (0, length),
        (READ, length),
        (length_packet(16), 16),
        (length_packet(40), 40),
        (length_packet(length), length),
        (threshold_packet(0, 0), length),
        (threshold_packet(0, 2), length),
        (make_packet(OPCODE_THRESHOLD, address=5, value=0xFFFD), length),
        (make_packet(OPCODE_NONE, address=9, value=0x1234, reserved=0xABCDEF), length),
        (make_packet(OPCODE_READ, address=12, reserved=0x5A5A5A), length),
        (flip_bits(length_packet(20), (55,)), length),
        (flip_bits(READ_CLEAR, (0, 1)), length),
        (threshold_packet(15, 2), 12),
        (NOOP, length),
        (READ, length),
        (READ_CLEAR, length),
        (READ, length),
    ]
    cycles = reset_cycles()
    for packet, frame_length in plan:
        cycles += top_frame(packet, frame_length)
    cycles += flush()

    return run_top("packets", cycles, 1e-2, 88)


def random_packet(rng):
    # one packet of every kind, accepted or rejected, with the reads left out
    choice = rng.randrange(8)
    if choice == 0:
        return make_packet(OPCODE_NONE, rng.randrange(16), rng.getrandbits(16), rng.getrandbits(24))
    if choice == 1:
        return make_packet(OPCODE_THRESHOLD, rng.choice((rng.randrange(8), 15)), rng.getrandbits(16))
    if choice == 2:
        return make_packet(OPCODE_THRESHOLD, rng.randrange(8, 15), rng.getrandbits(16))
    if choice == 3:
        return make_packet(OPCODE_LENGTH, rng.randrange(16), rng.randrange(16, 1 << 16))
    if choice == 4:
        return make_packet(OPCODE_LENGTH, rng.randrange(16), rng.randrange(16))
    if choice == 5:
        return make_packet(rng.randrange(5, 16), rng.randrange(16), rng.getrandbits(16), rng.getrandbits(24))
    packet = make_packet(rng.randrange(5), rng.randrange(16), rng.getrandbits(16), rng.getrandbits(24))
    bits = rng.sample(range(POSITION_BITS), 1 if choice == 6 else rng.randrange(2, 5))
    return flip_bits(packet, bits)


def counters():
    rng = random.Random(99)
    length = 20
    cycles = reset_cycles() + top_frame(length_packet(length), length)
    cycles += top_frame(READ_CLEAR, length)

    # Headers back to back are each misplaced, so both event counters climb by
    # hundreds in a short run and every packet kind passes the check stage.
    for burst in (700, 500):
        cycles += [Cycle("header", packet=random_packet(rng)) for _ in range(burst)]
        cycles += top_frame(length_packet(length), length)
        cycles += top_frame(READ, length)
        cycles += top_frame(threshold_packet(15, 2), length)

    cycles += top_frame(READ_CLEAR, length)
    cycles += top_frame(READ, length)
    cycles += flush()
    return run_top("counters", cycles, 1e-3, 99)


def thresholds():
    rng = random.Random(111)
    length = 20
    cycles = reset_cycles() + top_frame(length_packet(length), length)

    # every tile takes every threshold in turn, at a rate where they decode apart
    for frame in range(40):
        if frame % 10 == 9:
            packet = threshold_packet(15, rng.randrange(4))
        elif frame % 5 == 4:
            packet = READ if frame % 3 else READ_CLEAR
        else:
            packet = threshold_packet(frame % 8, (frame // 8 + frame) % 4)
        cycles += top_frame(packet, length)
    cycles += top_frame(READ, length)
    cycles += flush()
    return run_top("thresholds", cycles, 1e-2, 111)


def lengths():
    cycles = reset_cycles()

    # the reset length of 1024, then 1023 with the low ten bits of the register set
    cycles += top_frame(NOOP, 1024)
    cycles += top_frame(length_packet(1023), 1023)

    # short lengths, each for two frames
    for length in (16, 17, 31, 33, 64, 100, 127, 129, 255):
        cycles += top_frame(length_packet(length), length)
        cycles += top_frame(READ, length)

    # long lengths, each ended by an early header
    cycles += top_frame(length_packet(0xF810), 40)
    cycles += top_frame(length_packet(0x0812), 18)

    # an idle cycle one word before the end of a frame, and idle cycles between frames
    cycles += top_frame(length_packet(18), 17) + [Cycle("idle"), Cycle("data")]
    cycles += top_frame(READ, 18) + [Cycle("idle"), Cycle("idle")]
    cycles += top_frame(READ_CLEAR, 18)

    # a length write in a late header, then missing headers at the new length
    cycles += top_frame(NOOP, 26)
    cycles += top_frame(length_packet(30), 65)
    cycles += top_frame(READ, 30)

    # rst_n low for one cycle at the edge at which a length write would load (edge m + 3 for a header sampled
    # at edge m), so the length is 1024 after the reset and the two reads come early
    write = len(cycles)
    cycles += top_frame(length_packet(24), 24)
    cycles[write + 3].rst_n = 0
    cycles += top_frame(NOOP, 24)
    cycles += top_frame(READ, 24)
    cycles += top_frame(READ, 24)
    cycles += flush()
    return run_top("lengths", cycles, 1e-3, 122)


TILE_RUNS = (tile_workload, tile_gating, tile_reset, tile_mixed, tile_thresholds, tile_erasures, tile_sparse)
TOP_RUNS = (workload, gating, termination, reset, tx_reset, idle, align, packets, counters, thresholds, lengths)


def main(arguments):
    selected = set(arguments)
    for run in TILE_RUNS + TOP_RUNS:
        if selected and run.__name__ not in selected:
            continue
        figures = run()
        print(figures.line(), flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])

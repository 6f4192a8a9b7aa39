#!/usr/bin/env python3

import argparse
import math
import os
import sys

from cangas_model import (
    APM_INITIAL,
    HEADER_CONFIG,
    HEADER_DATA,
    HSIAO_COLUMNS,
    SQUASH_POINTS,
    STRETCH_POINTS,
    ArithmeticDecoder,
    Config,
    Engine,
    HistoryMemory,
    PlainHistory,
    Predictor,
    clamp,
    index_mixer_inputs,
    keep_count,
    read_input_hex,
    read_output_hex,
    secded_decode,
    secded_encode,
    split_packets,
    squash,
    stretch,
)


class Decoder:
    def __init__(self, mixer_inputs=8, history=None):
        self.history = history if history is not None else HistoryMemory()
        self.predictor = Predictor(mixer_inputs, self.history)

    def decode_block(self, config, armed_mask, data, count):
        if armed_mask is not None:
            self.history.arm(armed_mask)
        predictor = self.predictor
        decoder = ArithmeticDecoder(data)
        predictor.start_block(config)
        output = []
        probabilities = []
        for _ in range(count):
            value = 0
            for _ in range(8):
                p = predictor.predict()
                probabilities.append(p)
                y = decoder.decode(p)
                value = (value << 1) | y
                predictor.update(y)
            output.append(value)
        self.corrected = predictor.corrected
        self.uncorrectable = predictor.uncorrectable
        self.probabilities = probabilities
        return output


def split_output(beats):
    blocks = []
    data = []
    status = []
    for tdata, tkeep, tlast, tuser in beats:
        if tuser:
            status.append(tdata)
            if tlast:
                blocks.append((data, status))
                data = []
                status = []
            continue
        for lane in range(4):
            if (tkeep >> lane) & 1:
                data.append((tdata >> (8 * lane)) & 0xFF)
    return blocks


def round_trip(engine, mixer_inputs, plain=False):
    history = PlainHistory() if plain else HistoryMemory(getattr(engine.history, "read_fault", 0))
    decoder = Decoder(mixer_inputs, history)
    problems = []
    outputs = split_output(engine.output)
    if len(outputs) != len(engine.blocks):
        return ["%d blocks coded but %d in the output" % (len(engine.blocks), len(outputs))]
    for record, (data, status) in zip(engine.blocks, outputs):
        # An uncorrectable word ends a match in the engine but not in a plain array.
        if plain and record.uncorrectable:
            continue
        if status != record.status or data != record.compressed:
            problems.append("block %d: output packets differ from the record" % record.index)
        restored = decoder.decode_block(record.config, record.armed, data, status[1])
        if restored != record.input:
            problems.append("block %d: decoded bytes differ" % record.index)
        if decoder.probabilities != record.probabilities:
            problems.append("block %d: decoder predictions differ" % record.index)
        if not plain:
            counts = min(decoder.corrected, 0xFFFF) | (min(decoder.uncorrectable, 0xFFFF) << 16)
            if counts != status[3]:
                problems.append("block %d: decoder error counts differ" % record.index)
    return problems


# SELF-TEST

class Random:
    def __init__(self, seed):
        self.state = seed & ((1 << 64) - 1)

    def next(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        return self.state >> 33

    def below(self, limit):
        return self.next() % limit


WORDS = (
    "the", "block", "engine", "history", "match", "model", "context", "state",
    "mixer", "weight", "probability", "coder", "stream", "packet", "length",
    "of", "and", "to", "in", "is", "a", "bit", "byte", "table", "hash",
)


def text_bytes(random, count):
    sentences = []
    data = []
    while len(data) < count:
        if sentences and random.below(4) == 0:
            sentence = sentences[random.below(len(sentences))]
        else:
            words = [WORDS[random.below(len(WORDS))] for _ in range(3 + random.below(9))]
            sentence = (" ".join(words).capitalize() + ". ").encode()
            sentences.append(sentence)
        data.extend(sentence)
    return data[:count]


def data_packet(data, header=0xD1):
    beats = [(header, 0xFF, int(not data))]
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        tdata = 0
        for lane, value in enumerate(chunk):
            tdata |= value << (8 * lane)
        last = start + 8 >= len(data)
        beats.append((tdata, (1 << len(chunk)) - 1 if last else 0xFF, int(last)))
    return beats


def config_packet(config, count=3):
    words = config.beats(count)
    beats = [(0xC1, 0xFF, int(not words))]
    for index, word in enumerate(words):
        beats.append((word, 0xFF, int(index == len(words) - 1)))
    return beats


def check_tables():
    problems = []
    for i in range(65):
        q = clamp(64 * i, 1, 4095) / 4096
        value = clamp(round(256 * math.log(q / (1 - q))), -2047, 2047)
        if value != STRETCH_POINTS[i]:
            problems.append("stretch point %d is %d, formula gives %d" % (i, STRETCH_POINTS[i], value))
    if len(SQUASH_POINTS) != 33:
        problems.append("squash table has %d points" % len(SQUASH_POINTS))
    weight3 = [v for v in range(128) if bin(v).count("1") == 3][:32]
    if list(HSIAO_COLUMNS) != weight3:
        problems.append("Hsiao columns are not the first 32 weight-3 values")
    if max(APM_INITIAL) > 65535 or min(APM_INITIAL) < 0:
        problems.append("APM initial points exceed 16 bits")
    for p in range(4096):
        s = stretch(p)
        if not -2047 <= s <= 2047:
            problems.append("stretch(%d) out of range" % p)
    for d in range(-2047, 2048):
        if not 1 <= squash(d) <= 4094:
            problems.append("squash(%d) out of range" % d)

    # every single error corrects, every double error is flagged
    data = 0x5A3C96E1
    word = secded_encode(data)
    for i in range(39):
        if secded_decode(word ^ (1 << i)) != (data, "corrected"):
            problems.append("single error at bit %d not corrected" % i)
        for j in range(i + 1, 39):
            if secded_decode(word ^ (1 << i) ^ (1 << j))[1] != "uncorrectable":
                problems.append("double error at bits %d, %d not flagged" % (i, j))
    return problems


def negative_checks(engine):
    # Each of these decodes is wrong on purpose and must be caught.
    problems = []
    double = next(record for record in engine.blocks if record.uncorrectable)
    cases = (
        ("plain history on a double error", PlainHistory(), double.armed, double.compressed),
        ("injection not replayed", None, None, double.compressed),
        ("one compressed byte flipped", None, double.armed,
         double.compressed[:5] + [double.compressed[5] ^ 0x10] + double.compressed[6:]),
    )
    for text, history, armed, data in cases:
        decoder = Decoder(engine.mixer_inputs, history)
        restored = decoder.decode_block(double.config, armed, data, len(double.input))
        if restored == double.input and decoder.probabilities == double.probabilities:
            problems.append("wrong decode not detected: %s" % text)
        else:
            print("caught as expected: %s" % text)
    return problems


def reset_check(random):
    # A core reset restores the configuration and disarms the injection.
    data = text_bytes(random, 300)
    fresh = Engine(8)
    fresh.run(data_packet(data))
    engine = Engine(8)
    config = Config()
    config.seed4 = 0x12345678
    config.mixer_rate = 2
    config.inject_mask = 0x3
    engine.run(config_packet(config))
    engine.reset()
    engine.run(data_packet(data))
    if engine.output != fresh.output:
        return ["block after a reset differs from a block after power-up"]
    return []


def self_test(quick=False):
    problems = check_tables()
    lengths = (1, 2, 3, 4, 5, 7, 8, 9, 31, 64, 300, 1500) if not quick else (1, 5, 64, 300)
    random = Random(20240611)
    total_in = 0
    total_out = 0
    runs = 0
    for mixer_inputs in (6, 7, 8):
        engine = Engine(mixer_inputs)
        beats = []
        for length in lengths:
            beats += data_packet([random.below(256) for _ in range(length)])
            beats += data_packet(text_bytes(random, length))

        # injected errors into the first word of the next block
        config = Config()
        config.length_m1 = 399
        for mask in (1 << 9, 1 << 36, (1 << 3) | (1 << 27), (1 << 33) | (1 << 38)):
            config.inject_mask = mask
            beats += config_packet(config)
            phrase = text_bytes(random, 24)
            beats += data_packet((phrase + text_bytes(random, 100) + phrase * 4 + text_bytes(random, 400))[:400])

        # a 3-byte block writes no history word, so the mask waits for the next block
        config.inject_mask = (1 << 0) | (1 << 31)
        beats += config_packet(config)
        beats += data_packet(text_bytes(random, 3))
        phrase = text_bytes(random, 24)
        beats += data_packet((phrase + text_bytes(random, 100) + phrase * 4 + text_bytes(random, 400))[:400])

        # rates at their extremes
        for rates in ((0, 0, 0), (15, 15, 15), (1, 1, 1)):
            config = Config()
            config.mixer_rate, config.sm_limit, config.apm_rate = rates
            config.seed2, config.seed3, config.seed4 = (random.next() for _ in range(3))
            beats += config_packet(config, 2)
            beats += data_packet(text_bytes(random, 700))

        # longer than the history
        config = Config()
        beats += config_packet(config, 2)
        beats += data_packet(text_bytes(random, 20000 if not quick else 9000))

        engine.run(beats)
        found = round_trip(engine, mixer_inputs)
        found += ["plain history: " + text for text in round_trip(engine, mixer_inputs, plain=True)]
        problems += ["MIXER_INPUTS=%d %s" % (mixer_inputs, text) for text in found]
        errors_seen = [(record.corrected, record.uncorrectable) for record in engine.blocks
                       if record.corrected or record.uncorrectable]
        carried = [record for record in engine.blocks if record.armed == (1 << 0) | (1 << 31)]
        if len(carried) != 1 or engine.blocks[carried[0].index + 1].uncorrectable == 0:
            problems.append("MIXER_INPUTS=%d mask armed before a 3-byte block did not reach the next block" % mixer_inputs)
        if not any(corrected for corrected, _ in errors_seen) or not any(bad for _, bad in errors_seen):
            problems.append("MIXER_INPUTS=%d injected errors were never read: %s" % (mixer_inputs, errors_seen))
        for record in engine.blocks:
            total_in += len(record.input)
            total_out += len(record.compressed)
            runs += 1
        print("MIXER_INPUTS=%d: %d blocks, errors seen (corrected, uncorrectable) %s" % (
            mixer_inputs, len(engine.blocks), errors_seen))
        if mixer_inputs == 8:
            problems += negative_checks(engine)
    print("%d round trips, %d bytes in, %d bytes out" % (runs, total_in, total_out))
    problems += reset_check(random)
    return problems


# CASE FILES

def input_blocks(beats):
    # Configuration in force and block bytes of each data packet, read from the input alone
    config = Config()
    armed = None
    blocks = []
    for packet in split_packets(beats):
        kind = packet[0][0] & 0xFF
        if kind == HEADER_CONFIG:
            for index, beat in enumerate(packet[1:4], start=1):
                config.load_beat(index, beat[0])
                if index == 3:
                    armed = config.inject_mask
        elif kind == HEADER_DATA:
            data = []
            for beat in packet[1:]:
                count = keep_count(beat[1]) if beat[2] else 8
                data.extend((beat[0] >> (8 * lane)) & 0xFF for lane in range(count))
            blocks.append((config.copy(), armed, data[:config.length_m1 + 1]))
            armed = None
    return blocks


def decode_case(cases_dir, name, mixer_inputs):
    blocks = input_blocks(read_input_hex(os.path.join(cases_dir, name + ".in.hex")))
    outputs = split_output(read_output_hex(os.path.join(cases_dir, name + ".out.hex")))
    if len(blocks) != len(outputs):
        return ["%s: %d data packets in, %d blocks out" % (name, len(blocks), len(outputs))]
    decoder = Decoder(mixer_inputs)
    problems = []
    for index, ((config, armed, data), (compressed, status)) in enumerate(zip(blocks, outputs)):
        restored = decoder.decode_block(config, armed, compressed, status[1])
        if restored != data:
            problems.append("%s: block %d does not decode to its input" % (name, index))
    print("%s: %d blocks decoded, %d bytes" % (name, len(blocks), sum(len(block[2]) for block in blocks)))
    return problems


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Cangas-CM decoder and its self-test")
    parser.add_argument("cases", nargs="*", help="decode these cases instead of running the self-test")
    parser.add_argument("--cases-dir", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--mixer-inputs", type=int, default=None)
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    if args.cases:
        problems = []
        for name in args.cases:
            mixer_inputs = args.mixer_inputs or index_mixer_inputs(args.cases_dir, name) or 8
            problems += decode_case(args.cases_dir, name, mixer_inputs)
    else:
        problems = self_test(args.quick)
    for text in problems:
        print("FAIL", text)
    print("%s %s" % ("decode" if args.cases else "self-test", "failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

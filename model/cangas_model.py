#!/usr/bin/env python3

import argparse
import os
import sys

MASK32 = 0xFFFFFFFF
MASK39 = (1 << 39) - 1

# ARITHMETIC TABLES

SQUASH_POINTS = (
    1, 2, 3, 6, 10, 16, 27, 45, 73, 120, 194, 310, 488, 747, 1101, 1546, 2047,
    2549, 2994, 3348, 3607, 3785, 3901, 3975, 4022, 4050, 4068, 4079, 4085,
    4089, 4092, 4093, 4094,
)

STRETCH_POINTS = (
    -2047, -1061, -879, -771, -693, -632, -581, -537, -498, -463, -432, -403,
    -375, -350, -326, -303, -281, -260, -240, -221, -202, -183, -166, -148,
    -131, -114, -97, -81, -64, -48, -32, -16, 0, 16, 32, 48, 64, 81, 97, 114,
    131, 148, 166, 183, 202, 221, 240, 260, 281, 303, 326, 350, 375, 403, 432,
    463, 498, 537, 581, 632, 693, 771, 879, 1061, 2047,
)

HASH_MULTIPLIER = 0x9E3779B1
ORDERS = (2, 3, 4)
ORDER_MASKS = {2: 0x0000FFFF, 3: 0x00FFFFFF, 4: 0xFFFFFFFF}

HSIAO_COLUMNS = (
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x43, 0x45, 0x46, 0x49,
    0x4A, 0x4C, 0x51, 0x52, 0x54, 0x58, 0x61, 0x62,
)

HEADER_CONFIG = 0xC1
HEADER_DATA = 0xD1

HISTORY_WORDS = 2048
HISTORY_BYTES = 8192
POSITION_ENTRIES = 64


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def squash(d):
    if d > 2047:
        return 4095
    if d < -2047:
        return 0
    index = (d >> 7) + 16
    weight = d & 127
    return (SQUASH_POINTS[index] * (128 - weight) + SQUASH_POINTS[index + 1] * weight + 64) >> 7


def stretch(p):
    index = p >> 6
    fraction = p & 63
    low = STRETCH_POINTS[index]
    return low + (((STRETCH_POINTS[index + 1] - low) * fraction) >> 6)


def next_state(state, y):
    ones = state >> 4
    zeros = state & 15
    if y:
        ones = min(ones + 1, 15)
        if zeros > 2:
            zeros = (zeros >> 1) + 1
    else:
        zeros = min(zeros + 1, 15)
        if ones > 2:
            ones = (ones >> 1) + 1
    return (ones << 4) | zeros


def byte_hash(c4, order, seed):
    newest = c4 & 0xFF
    older = (c4 & ORDER_MASKS[order]) & 0xFFFFFF00
    return (((older ^ seed) + newest) * HASH_MULTIPLIER) & MASK32


def nibble_hash(byte_hash_value, c0):
    return byte_hash_value ^ ((((c0 & 15) + 1) * HASH_MULTIPLIER) & MASK32)


# SEC-DED

def secded_check(data):
    check = 0
    for bit in range(32):
        if (data >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def secded_encode(data):
    return (secded_check(data) << 32) | data


def secded_decode(word):
    data = word & MASK32
    syndrome = secded_check(data) ^ (word >> 32)
    if syndrome == 0:
        return data, "clean"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    if syndrome in HSIAO_COLUMNS:
        return data ^ (1 << HSIAO_COLUMNS.index(syndrome)), "corrected"
    return data, "uncorrectable"


# CONFIGURATION

class Config:
    def __init__(self):
        self.reset()

    def reset(self):
        self.seed2 = 0x3C6EF372
        self.seed3 = 0xA54FF53A
        self.seed4 = 0x510E527F
        self.mixer_rate = 6
        self.sm_limit = 7
        self.apm_rate = 7
        self.length_m1 = 65535
        self.inject_mask = 0

    def load_beat(self, index, tdata):
        if index == 1:
            self.seed2 = tdata & MASK32
            self.seed3 = (tdata >> 32) & MASK32
        elif index == 2:
            self.seed4 = tdata & MASK32
            self.mixer_rate = (tdata >> 32) & 15
            self.sm_limit = (tdata >> 36) & 15
            self.apm_rate = (tdata >> 40) & 15
            self.length_m1 = (tdata >> 44) & 0xFFFF
        elif index == 3:
            self.inject_mask = tdata & MASK39

    def seed(self, order):
        return {2: self.seed2, 3: self.seed3, 4: self.seed4}[order]

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def beats(self, count=3):
        first = self.seed2 | (self.seed3 << 32)
        second = (self.seed4
                  | (self.mixer_rate << 32)
                  | (self.sm_limit << 36)
                  | (self.apm_rate << 40)
                  | (self.length_m1 << 44))
        third = self.inject_mask
        return [first, second, third][:count]


# HISTORY MEMORY

class HistoryMemory:
    def __init__(self, read_fault=0):
        # Never cleared, like the macro. A block reads only bytes that it wrote.
        # read_fault stands for a faulty macro: every word read from it comes out
        # with these bits flipped (bit i of the 39-bit word, as in the injection mask).
        self.words = [0] * HISTORY_WORDS
        self.gather = [0, 0, 0, 0]
        self.armed_mask = 0
        self.read_fault = read_fault & MASK39

    def arm(self, mask):
        self.armed_mask = mask & MASK39

    def write_byte(self, position, value):
        lane = position & 3
        self.gather[lane] = value
        if lane != 3:
            return
        data = self.gather[0] | (self.gather[1] << 8) | (self.gather[2] << 16) | (self.gather[3] << 24)
        word = secded_encode(data) ^ self.armed_mask
        self.armed_mask = 0
        self.words[(position >> 2) & (HISTORY_WORDS - 1)] = word

    def read_byte(self, address, pos):
        word_index = address >> 2
        lane = address & 3
        if word_index == (pos >> 2) & (HISTORY_WORDS - 1) and lane < (pos & 3):
            return self.gather[lane], "gather"
        data, outcome = secded_decode(self.words[word_index] ^ self.read_fault)
        return (data >> (8 * lane)) & 0xFF, outcome


# A plain 8 KB byte array, used only to check the word memory against it. It is
# cleared at every block so that a read of another block's byte fails.
class PlainHistory:
    def __init__(self):
        self.bytes = [-1] * HISTORY_BYTES
        self.armed_mask = 0

    def arm(self, mask):
        self.armed_mask = mask & MASK39

    def start_block(self):
        self.bytes = [-1] * HISTORY_BYTES

    def write_byte(self, position, value):
        self.bytes[position & (HISTORY_BYTES - 1)] = value

    def read_byte(self, address, pos):
        value = self.bytes[address]
        if value < 0:
            raise AssertionError("plain history read of a byte not written in this block")
        return value, "clean"


# CONTEXT MODEL

class ContextModel:
    def __init__(self, order):
        self.order = order
        self.clear()

    def clear(self):
        self.words = [[[0] * 16, [0] * 16] for _ in range(256)]
        self.address = 0
        self.slot_index = 0
        self.slot = self.words[0][0]

    def select(self, hash_value):
        # The held slot is a reference into its word, so the write-back of the
        # held word always comes before the next read, as in the engine.
        address = hash_value >> 24
        check = (hash_value >> 16) & 0xFF
        word = self.words[address]
        if word[0][0] == check:
            index = 0
        elif word[1][0] == check:
            index = 1
        else:
            priority0 = (word[0][1] & 15) + (word[0][1] >> 4)
            priority1 = (word[1][1] & 15) + (word[1][1] >> 4)
            index = 1 if priority1 < priority0 else 0
            word[index] = [check] + [0] * 15
        self.address = address
        self.slot_index = index
        self.slot = word[index]

    def state(self, node):
        return self.slot[node]

    def update(self, node, y):
        self.slot[node] = next_state(self.slot[node], y)


# STATE MAP

class StateMap:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [0x80000000] * 256

    def read(self, state):
        return self.entries[state]

    def update(self, state, y, limit):
        entry = self.entries[state]
        count = entry & 1023
        probability = entry >> 10
        shift = min((count + 1).bit_length(), limit)
        target = 4194303 if y else 0
        probability += (target - probability) >> shift
        count = min(count + 1, 1023)
        self.entries[state] = (probability << 10) | count


# MATCH MODEL

class MatchModel:
    def __init__(self):
        self.clear()

    def clear(self):
        self.positions = [None] * POSITION_ENTRIES
        self.length = 0
        self.pointer = 0
        self.predicted = 0
        self.last_read = None

    def expected_bit(self, bitpos):
        return (self.predicted >> (7 - bitpos)) & 1

    def inputs(self, bitpos):
        if self.length == 0:
            return 0, 0
        scale = 64 * min(self.length, 31)
        if self.expected_bit(bitpos):
            return scale, 512
        return -scale, -512

    def after_bit(self, bitpos, y):
        if self.length > 0 and self.expected_bit(bitpos) != y:
            self.length = 0

    def byte_boundary(self, order4_hash, pos, history):
        index = (order4_hash >> 10) & 63
        if self.length > 0:
            self.length = min(self.length + 1, 63)
            self.pointer = (self.pointer + 1) & (HISTORY_BYTES - 1)
        elif self.positions[index] is not None:
            self.pointer = self.positions[index]
            self.length = 1
        self.positions[index] = pos & (HISTORY_BYTES - 1)

        self.last_read = None
        if self.length == 0:
            return None
        address = self.pointer & (HISTORY_BYTES - 1)
        value, outcome = history.read_byte(address, pos)
        self.last_read = (address, outcome)
        if outcome == "uncorrectable":
            self.length = 0
        else:
            self.predicted = value
        return outcome


# MIXER

class Mixer:
    def __init__(self, inputs):
        self.inputs = inputs
        self.clear()

    def clear(self):
        self.sets = [[1024] * 8 for _ in range(256)]

    def dot(self, set_index, x):
        weights = self.sets[set_index]
        total = 0
        for lane in range(self.inputs):
            total += weights[lane] * x[lane]
        return total

    def update(self, set_index, x, p_mix, y, rate):
        weights = self.sets[set_index]
        error = ((y << 12) - p_mix) * rate
        for lane in range(self.inputs):
            weights[lane] = clamp(weights[lane] + ((x[lane] * error) >> 18), -32768, 32767)


# PROBABILITY MAP

APM_INITIAL = tuple(16 * squash(128 * j - 2048) for j in range(32))


class Apm:
    def __init__(self):
        self.clear()

    def clear(self):
        self.points = [list(APM_INITIAL) for _ in range(32)]

    def update(self, context, near, y, rate):
        point = self.points[context][near]
        target = 65535 if y else 0
        self.points[context][near] = point + ((target - point) >> rate)


# PREDICTOR

class BitValues:
    pass


def mixer_lanes(inputs, st, cf, st_match, cf_match):
    if inputs == 8:
        return [st[0], cf[0], st[1], cf[1], st[2], cf[2], st_match, cf_match]
    if inputs == 7:
        return [st[0], st[1], cf[1], st[2], cf[2], st_match, cf_match]
    return [st[0], st[1], st[2], cf[2], st_match, cf_match]


class Predictor:
    def __init__(self, mixer_inputs, history):
        if mixer_inputs not in (6, 7, 8):
            raise ValueError("MIXER_INPUTS must be 6, 7 or 8")
        self.mixer_inputs = mixer_inputs
        self.history = history
        self.contexts = [ContextModel(order) for order in ORDERS]
        self.state_maps = [StateMap() for _ in ORDERS]
        self.match = MatchModel()
        self.mixer = Mixer(mixer_inputs)
        self.apm = Apm()
        self.config = Config()
        self.hashes = [0, 0, 0]
        self.bit = None
        self.read_log = None

    def start_block(self, config):
        self.config = config
        for model in self.contexts:
            model.clear()
        for state_map in self.state_maps:
            state_map.clear()
        self.match.clear()
        self.mixer.clear()
        self.apm.clear()
        if hasattr(self.history, "start_block"):
            self.history.start_block()
        self.c0 = 1
        self.bitpos = 0
        self.node = 1
        self.c4 = 0
        self.pos = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.select_byte_slots()

    def select_byte_slots(self):
        for k, order in enumerate(ORDERS):
            self.hashes[k] = byte_hash(self.c4, order, self.config.seed(order))
            self.contexts[k].select(self.hashes[k])

    def select_nibble_slots(self):
        for k in range(3):
            self.contexts[k].select(nibble_hash(self.hashes[k], self.c0))

    def predict(self):
        bit = BitValues()
        bit.slots = [(model.address, model.slot_index) for model in self.contexts]
        bit.states = [model.state(self.node) for model in self.contexts]
        bit.entries = [self.state_maps[k].read(bit.states[k]) for k in range(3)]
        probabilities = [entry >> 20 for entry in bit.entries]
        st = [stretch(p) for p in probabilities]
        cf = [(p - 2048) >> 1 for p in probabilities]

        match = self.match
        bit.match_length = match.length
        bit.match_pointer = match.pointer
        bit.expected = match.expected_bit(self.bitpos)
        st_match, cf_match = match.inputs(self.bitpos)
        bit.x = mixer_lanes(self.mixer_inputs, st, cf, st_match, cf_match)

        if match.length == 0:
            bucket = 0
        elif match.length < 8:
            bucket = 1
        elif match.length < 16:
            bucket = 2
        else:
            bucket = 3
        bit.set_index = (bucket << 6) | ((self.c4 & 0xFF) >> 2)
        bit.weights = list(self.mixer.sets[bit.set_index][:self.mixer_inputs])
        bit.dot = self.mixer.dot(bit.set_index, bit.x)
        bit.mix = clamp(bit.dot >> 12, -2047, 2047)
        bit.p_mix = squash(bit.mix)

        bit.apm_context = (self.bitpos << 2) | ((self.c4 & 0xFF) >> 6)
        v = clamp(bit.mix, -2048, 1919) + 2048
        bit.apm_low = v >> 7
        bit.apm_weight = v & 127
        points = self.apm.points[bit.apm_context]
        bit.p_apm = (points[bit.apm_low] * (128 - bit.apm_weight) + points[bit.apm_low + 1] * bit.apm_weight) >> 11
        bit.apm_near = bit.apm_low + (bit.apm_weight >> 6)
        bit.p = clamp((bit.p_mix + 3 * bit.p_apm) >> 2, 1, 4095)
        self.bit = bit
        return bit.p

    def update(self, y):
        bit = self.bit
        config = self.config

        for k in range(3):
            self.state_maps[k].update(bit.states[k], y, config.sm_limit)
        for model in self.contexts:
            model.update(self.node, y)
        self.mixer.update(bit.set_index, bit.x, bit.p_mix, y, config.mixer_rate)
        self.apm.update(bit.apm_context, bit.apm_near, y, config.apm_rate)
        self.match.after_bit(self.bitpos, y)

        self.c0 = (self.c0 << 1) | y
        self.node = (self.node << 1) | y
        self.bitpos += 1

        if self.bitpos == 4:
            self.select_nibble_slots()
            self.node = 1
        elif self.bitpos == 8:
            self.byte_boundary()
            self.c0 = 1
            self.bitpos = 0
            self.node = 1

    def byte_boundary(self):
        value = self.c0 & 0xFF
        position = self.pos
        self.c4 = ((self.c4 << 8) | value) & MASK32
        self.pos = position + 1
        self.history.write_byte(position, value)
        self.select_byte_slots()
        outcome = self.match.byte_boundary(self.hashes[2], self.pos, self.history)
        if outcome is not None and self.read_log is not None:
            self.read_log.append((self.pos, self.match.last_read[0], outcome))
        if outcome == "corrected":
            self.corrected += 1
        elif outcome == "uncorrectable":
            self.uncorrectable += 1


# ARITHMETIC CODER

class ArithmeticEncoder:
    def __init__(self):
        self.x1 = 0
        self.x2 = MASK32
        self.output = []

    def encode(self, y, p):
        xmid = self.x1 + ((self.x2 - self.x1) >> 12) * p
        if y:
            self.x2 = xmid
        else:
            self.x1 = xmid + 1
        while ((self.x1 ^ self.x2) & 0xFF000000) == 0:
            self.output.append(self.x2 >> 24)
            self.x1 = (self.x1 << 8) & MASK32
            self.x2 = ((self.x2 << 8) & MASK32) | 0xFF

    def flush(self):
        self.output.append(self.x1 >> 24)


class ArithmeticDecoder:
    def __init__(self, data):
        self.data = data
        self.index = 0
        self.x1 = 0
        self.x2 = MASK32
        self.x = 0
        for _ in range(4):
            self.x = (self.x << 8) | self.next_byte()

    def next_byte(self):
        if self.index < len(self.data):
            value = self.data[self.index]
        else:
            value = 0xFF
        self.index += 1
        return value

    def decode(self, p):
        xmid = self.x1 + ((self.x2 - self.x1) >> 12) * p
        if self.x <= xmid:
            y = 1
            self.x2 = xmid
        else:
            y = 0
            self.x1 = xmid + 1
        while ((self.x1 ^ self.x2) & 0xFF000000) == 0:
            self.x1 = (self.x1 << 8) & MASK32
            self.x2 = ((self.x2 << 8) & MASK32) | 0xFF
            self.x = ((self.x << 8) & MASK32) | self.next_byte()
        return y


# PACKETS

def keep_count(tkeep):
    count = 0
    while (tkeep >> count) & 1:
        count += 1
    if tkeep != (1 << count) - 1:
        raise ValueError("tkeep 0x%02X is not contiguous from bit 0" % tkeep)
    return count


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("input ends inside a packet")
    return packets


class BlockRecord:
    pass


class Engine:
    def __init__(self, mixer_inputs=8, history=None, block_seq=False):
        self.mixer_inputs = mixer_inputs
        self.block_seq = block_seq
        self.statuses_sent = 0                     # status packets since reset, for block_seq
        self.config = Config()
        self.history = history if history is not None else HistoryMemory()
        self.predictor = Predictor(mixer_inputs, self.history)
        self.blocks = []
        self.output = []
        self.armed_since_block = None
        self.trace = None

    def reset(self):
        self.config.reset()
        self.history.arm(0)
        self.armed_since_block = None
        self.statuses_sent = 0

    def run(self, beats):
        for packet in split_packets(beats):
            self.take_packet(packet)
        return self.output

    def take_packet(self, packet):
        kind = packet[0][0] & 0xFF
        if kind == HEADER_CONFIG:
            for index, beat in enumerate(packet[1:4], start=1):
                self.config.load_beat(index, beat[0])
                if index == 3:
                    self.history.arm(self.config.inject_mask)
                    self.armed_since_block = self.config.inject_mask
        elif kind == HEADER_DATA:
            data = []
            for beat in packet[1:]:
                count = keep_count(beat[1]) if beat[2] else 8
                data.extend((beat[0] >> (8 * lane)) & 0xFF for lane in range(count))
            self.code_block(data)

    def code_block(self, packet_bytes):
        config = self.config.copy()
        length = config.length_m1 + 1
        data = packet_bytes[:length]

        record = BlockRecord()
        record.index = len(self.blocks)
        record.config = config
        record.armed = self.armed_since_block
        record.input = list(data)
        record.short = len(packet_bytes) < length
        record.overlong = len(packet_bytes) > length
        record.probabilities = []
        self.armed_since_block = None

        predictor = self.predictor
        encoder = ArithmeticEncoder()
        predictor.start_block(config)
        for byte_index, value in enumerate(data):
            for bitpos in range(8):
                y = (value >> (7 - bitpos)) & 1
                p = predictor.predict()
                record.probabilities.append(p)
                encoder.encode(y, p)
                if self.trace is not None:
                    self.trace(record.index, byte_index, bitpos, y, predictor.bit, encoder)
                predictor.update(y)
        encoder.flush()

        record.compressed = list(encoder.output)
        record.corrected = predictor.corrected
        record.uncorrectable = predictor.uncorrectable
        # Release 1.0 sends zero in bits 31:16 of beat 0, release 1.1 the block sequence number.
        record.block_seq = self.statuses_sent & 0xFFFF if self.block_seq else 0
        record.status = [
            int(record.short) | (int(record.overlong) << 1) | (record.block_seq << 16),
            len(data),
            len(record.compressed),
            min(record.corrected, 0xFFFF) | (min(record.uncorrectable, 0xFFFF) << 16),
        ]
        self.blocks.append(record)
        self.statuses_sent += 1

        compressed = record.compressed
        for start in range(0, len(compressed), 4):
            chunk = compressed[start:start + 4]
            tdata = 0
            for lane, value in enumerate(chunk):
                tdata |= value << (8 * lane)
            last = start + 4 >= len(compressed)
            self.output.append((tdata, (1 << len(chunk)) - 1, int(last), 0))
        for index, word in enumerate(record.status):
            self.output.append((word, 0xF, int(index == 3), 1))


# CASE FILES

def read_input_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if value >> 73:
                break
            beats.append((value & ((1 << 64) - 1), (value >> 64) & 0xFF, (value >> 72) & 1))
    return beats


def read_output_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if value >> 38:
                break
            beats.append((value & MASK32, (value >> 32) & 0xF, (value >> 36) & 1, (value >> 37) & 1))
    return beats


def index_mixer_inputs(cases_dir, name):
    path = os.path.join(cases_dir, "index.txt")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == name:
                return int(fields[4])
    return None


# TRACE

def trace_printer(stream):
    def emit(block, byte_index, bitpos, y, bit, encoder):
        stream.write(
            "blk=%d byte=%d bit=%d y=%d tab=%s"
            " s=%02x,%02x,%02x sm=%08x,%08x,%08x"
            " x=%s set=%d w=%s dot=%d mix=%d pmix=%d"
            " actx=%d lo=%d wt=%d papm=%d p=%d x1=%08x x2=%08x out=%d"
            " len=%d ptr=%d e=%d\n" % (
                block, byte_index, bitpos, y,
                ",".join("%02x/%d" % slot for slot in bit.slots),
                bit.states[0], bit.states[1], bit.states[2],
                bit.entries[0], bit.entries[1], bit.entries[2],
                ",".join(str(v) for v in bit.x), bit.set_index,
                ",".join(str(v) for v in bit.weights), bit.dot, bit.mix, bit.p_mix,
                bit.apm_context, bit.apm_low, bit.apm_weight, bit.p_apm, bit.p,
                encoder.x1, encoder.x2, len(encoder.output),
                bit.match_length, bit.match_pointer, bit.expected,
            ))
    return emit


def main():
    parser = argparse.ArgumentParser(description="Cangas-CM reference model")
    parser.add_argument("cases", nargs="+", help="case names in the cases folder")
    parser.add_argument("--cases-dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--mixer-inputs", type=int, default=None)
    parser.add_argument("--block-seq", action="store_true", help="status beat 0 carries block_seq (release 1.1)")
    parser.add_argument("--trace", action="store_true", help="print one line for every coded bit")
    parser.add_argument("--block", type=int, default=None, help="trace only this block")
    args = parser.parse_args()

    failures = 0
    for name in args.cases:
        mixer_inputs = args.mixer_inputs or index_mixer_inputs(args.cases_dir, name) or 8
        beats = read_input_hex(os.path.join(args.cases_dir, name + ".in.hex"))
        engine = Engine(mixer_inputs, block_seq=args.block_seq)
        if args.trace:
            printer = trace_printer(sys.stdout)
            if args.block is None:
                engine.trace = printer
            else:
                def selected(block, *rest):
                    if block == args.block:
                        printer(block, *rest)
                engine.trace = selected
        output = engine.run(beats)

        expected_path = os.path.join(args.cases_dir, name + ".out.hex")
        if args.trace or not os.path.exists(expected_path):
            continue
        expected = read_output_hex(expected_path)
        mismatch = None
        for index in range(max(len(output), len(expected))):
            got = output[index] if index < len(output) else None
            want = expected[index] if index < len(expected) else None
            if got != want:
                mismatch = (index, got, want)
                break
        if mismatch is None:
            print("%s: %d output beats match" % (name, len(output)))
        else:
            failures += 1
            print("%s: output beat %d differs, model %s, file %s" % ((name,) + mismatch))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

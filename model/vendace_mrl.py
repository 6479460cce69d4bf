#!/usr/bin/env python3
# =============================================================================
# vendace_mrl.py : reference model and test-case generator
# =============================================================================

import argparse
import os
import random
import sys

# =============================================================================
# Frame format
# =============================================================================

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
WORD_BITS = 512
SLOTS = 7
SEQ_MODULO = 4096

HDR_SLOT_LSB = 12
HDR_BEAT_BIT = 19
HDR_RESTART_BIT = 20
HDR_CRC_LSB = 32


def crc_bits(bits, crc=CRC_INIT):
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def word_bits(word):
    for index in range(WORD_BITS - 1, -1, -1):
        yield (word >> index) & 1


def byte_bits(data):
    for value in data:
        for index in range(7, -1, -1):
            yield (value >> index) & 1


def frame_crc(word0, word1):
    crc_field = MASK32 << HDR_CRC_LSB
    crc = crc_bits(word_bits(word0 & ~crc_field))
    return crc_bits(word_bits(word1), crc)


def encode_slot(tag, write, address):
    return (tag & 0x3FF) | (int(write) << 10) | ((address & 0xFFFFFFF) << 16)


def decode_slot(slot):
    return slot & 0x3FF, (slot >> 10) & 1, (slot >> 16) & 0xFFFFFFF


def encode_frame(seq, slots, beat=None, restart=False):
    """slots: list of up to seven command words or None, in slot order."""
    header = seq & 0xFFF
    word0 = 0
    for index, slot in enumerate(slots):
        if slot is not None:
            header |= 1 << (HDR_SLOT_LSB + index)
            word0 |= slot << (64 * (index + 1))
    if beat is not None:
        header |= 1 << HDR_BEAT_BIT
    if restart:
        header |= 1 << HDR_RESTART_BIT
    word0 |= header
    word1 = beat if beat is not None else 0
    word0 |= frame_crc(word0, word1) << HDR_CRC_LSB
    return word0, word1


def decode_frame(word0, word1):
    header = word0 & ((1 << 64) - 1)
    slot_valid = (header >> HDR_SLOT_LSB) & 0x7F
    slots = []
    for index in range(SLOTS):
        if (slot_valid >> index) & 1:
            slots.append((word0 >> (64 * (index + 1))) & ((1 << 64) - 1))
    return {
        "seq": header & 0xFFF,
        "slots": slots,
        "beat_valid": (header >> HDR_BEAT_BIT) & 1,
        "restart": (header >> HDR_RESTART_BIT) & 1,
        "crc_ok": (header >> HDR_CRC_LSB) == frame_crc(word0, word1),
        "beat": word1,
    }


# =============================================================================
# Frame check rules
# =============================================================================

class FrameCheck:
    """Accept, drop, duplicate and nak rules at frame granularity."""

    def __init__(self, ingress_room=32, write_room=64):
        self.ingress_room = ingress_room
        self.write_room = write_room
        self.core_reset()

    def core_reset(self):
        self.expected = 0
        self.ack_seq = 0xFFF
        self.gap = False
        self.restart = True
        self.since_nak = 0
        self.counters = dict(frames_accepted=0, crc_errors=0, seq_drops=0,
                             duplicates=0, malformed=0, naks=0)

    def lock_regained(self):
        if not self.restart:
            self.gap = True
            self._nak()

    def _nak(self):
        self.counters["naks"] += 1
        self.since_nak = 0

    def _drop(self):
        nak = not self.gap
        if nak:
            self.gap = True
            self._nak()
        return nak

    def cycles(self, count):
        """Advance time and return the number of repeated naks."""
        repeats = 0
        if not self.gap:
            return 0
        for _ in range(count):
            self.since_nak += 1
            if self.since_nak == 1024:
                repeats += 1
                self._nak()
        return repeats

    def receive(self, word0, word1):
        """Return (verdict, nak pulsed, commands admitted)."""
        frame = decode_frame(word0, word1)
        is_command = bool(frame["slots"]) or bool(frame["beat_valid"])
        if not frame["crc_ok"]:
            self.counters["crc_errors"] += 1
            return "crc", self._drop(), []
        if not is_command:
            if frame["restart"] and self.restart:
                self.restart = False
                return "restart", False, []
            return "idle", False, []
        if self.restart:
            return "silent", False, []
        writes = sum(1 for slot in frame["slots"] if (slot >> 10) & 1)
        well_formed = writes <= 1 and (writes == 1) == bool(frame["beat_valid"])
        room = (len(frame["slots"]) <= self.ingress_room
                and (not frame["beat_valid"] or self.write_room > 0))
        distance = (frame["seq"] - self.expected) % SEQ_MODULO
        if distance == 0 and well_formed and room:
            self.expected = (self.expected + 1) % SEQ_MODULO
            self.ack_seq = frame["seq"]
            self.gap = False
            self.counters["frames_accepted"] += 1
            return "accepted", False, frame["slots"]
        if distance != 0 and distance >= 2048:
            self.counters["duplicates"] += 1
            return "duplicate", False, []
        if distance == 0 and not well_formed:
            self.counters["malformed"] += 1
        else:
            self.counters["seq_drops"] += 1
        verdict = "malformed" if distance == 0 and not well_formed else "seq"
        return verdict, self._drop(), []


# =============================================================================
# Memory and request ordering
# =============================================================================

def init_word(address, index):
    value = (((address & 0xFFFFFFF) << 4) | index) * 0x9E3779B1 & MASK32
    return value ^ (value >> 15)


def init_line(address):
    line = 0
    for index in range(16):
        line |= init_word(address, index) << (32 * index)
    return line


def line_address(bank, column, row):
    return (row << 11) | (column << 4) | bank


class RequestModel:
    """Reads return the last earlier write in request order, else the initial line."""

    def __init__(self):
        self.lines = {}

    def read(self, address):
        return self.lines.get(address, init_line(address))

    def write(self, address, data):
        self.lines[address] = data

    def run(self, requests):
        responses = []
        for request in requests:
            if request["write"]:
                self.write(request["address"], request["data"])
            else:
                responses.append((request["tag"], self.read(request["address"])))
        return responses


# =============================================================================
# Register map
# =============================================================================

ID_VALUE = 0x564D524C
STATUS_OK, STATUS_ERROR, STATUS_ABORTED = 0, 1, 2

TIMING_REGISTERS = {
    0x04: ("TRCD", 12, 2, 63),
    0x05: ("TRP", 12, 2, 63),
    0x06: ("TRAS", 29, 2, 63),
    0x07: ("TRC", 42, 2, 127),
    0x08: ("TFAW", 12, 2, 63),
    0x09: ("READ_LATENCY", 12, 2, 31),
    0x0A: ("WRITE_LATENCY", 10, 2, 31),
    0x0B: ("TWR", 14, 2, 63),
    0x0C: ("TRTP", 6, 2, 31),
    0x0D: ("TCCD_S", 2, 2, 15),
    0x0E: ("TCCD_L", 6, 2, 15),
    0x0F: ("TRRD_S", 3, 2, 15),
    0x10: ("TRRD_L", 5, 2, 15),
    0x11: ("TWTR_S", 3, 2, 15),
    0x12: ("TWTR_L", 7, 2, 15),
    0x13: ("TRTW", 5, 2, 31),
    0x14: ("TRFC", 312, 2, 1023),
    0x15: ("TREFI", 7020, 1024, 65535),
}
COUNTER_REGISTERS = range(0x20, 0x2C)
REG_ID, REG_CTRL, REG_STATUS = 0x00, 0x01, 0x02
REG_READ_LATENCY, REG_WRITE_LATENCY, REG_TRTW = 0x09, 0x0A, 0x13
CTRL_RESET = 0x2


class RegisterFile:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.values = {address: spec[1] for address, spec in TIMING_REGISTERS.items()}
        self.values[REG_CTRL] = CTRL_RESET

    def known(self, address):
        return (address in (REG_ID, REG_CTRL, REG_STATUS) or address in TIMING_REGISTERS
                or address in COUNTER_REGISTERS)

    def volatile(self, address):
        return address == REG_STATUS or address in COUNTER_REGISTERS

    def read(self, address):
        if address == REG_ID:
            return STATUS_OK, ID_VALUE
        if address in self.values:
            return STATUS_OK, self.values[address]
        if self.known(address):
            return STATUS_OK, 0
        return STATUS_ERROR, 0

    def turnaround_ok(self):
        return (self.values[REG_TRTW] + self.values[REG_WRITE_LATENCY]
                >= self.values[REG_READ_LATENCY] + 2)

    def legal(self, address, data):
        if address == REG_CTRL:
            return data & ~0x3 == 0 and (not data & 1 or self.turnaround_ok())
        if address in TIMING_REGISTERS:
            _, _, low, high = TIMING_REGISTERS[address]
            return low <= data <= high and not self.values[REG_CTRL] & 1
        return False

    def write(self, address, data):
        old = self.read(address)[1]
        if not self.legal(address, data):
            return STATUS_ERROR, old
        self.values[address] = data
        return STATUS_OK, data


# =============================================================================
# Case files
# =============================================================================

REQUEST_READ, REQUEST_WRITE, REQUEST_END = 0x00, 0x01, 0xFF
TIMING_SET = [(0x06, 24), (0x07, 30), (0x09, 14), (0x0A, 9), (0x0D, 3), (0x0F, 2),
              (0x12, 6), (0x13, 7), (0x14, 120), (0x15, 1024)]


def random_address(rng, banks=range(16)):
    return line_address(rng.choice(list(banks)), rng.randrange(128), rng.randrange(1 << 17))


def requests_reads(rng, count, banks=range(16)):
    return [dict(write=False, tag=rng.randrange(1024), address=random_address(rng, banks), data=0)
            for _ in range(count)]


def requests_mixed(rng, count, pool_size, write_share):
    pool = [random_address(rng) for _ in range(pool_size)]
    requests = []
    for _ in range(count):
        roll = rng.random()
        if roll < write_share:
            requests.append(dict(write=True, tag=rng.randrange(1024), address=rng.choice(pool),
                                 data=rng.getrandbits(512)))
        elif roll < 0.85:
            requests.append(dict(write=False, tag=rng.randrange(1024), address=rng.choice(pool), data=0))
        else:
            requests.append(dict(write=False, tag=rng.randrange(1024), address=random_address(rng), data=0))
    return requests


def requests_turnaround(rng, count):
    """Read and write pairs on neighbouring banks, to press tRTW and tWTR."""
    requests = []
    written = []
    for index in range(count):
        bank = index % 16
        partner = bank ^ (1 if index % 3 else 4)
        address = line_address(bank, rng.randrange(128), rng.randrange(1 << 17))
        data = rng.getrandbits(512)
        requests.append(dict(write=True, tag=rng.randrange(1024), address=address, data=data))
        requests.append(dict(write=False, tag=rng.randrange(1024), address=address, data=0))
        requests.append(dict(write=False, tag=rng.randrange(1024),
                             address=line_address(partner, rng.randrange(128), rng.randrange(1 << 17)),
                             data=0))
        written.append(address)
    for address in rng.sample(written, len(written) // 2):
        requests.append(dict(write=False, tag=rng.randrange(1024), address=address, data=0))
    return requests


def requests_write_collide(rng, count):
    addresses = [line_address(index % 16, rng.randrange(128), rng.randrange(1 << 17))
                 for index in range(count)]
    requests = [dict(write=True, tag=rng.randrange(1024), address=address, data=rng.getrandbits(512))
                for address in addresses]
    for address in addresses:
        requests.append(dict(write=False, tag=rng.randrange(1024), address=address, data=0))
    return requests


def requests_disjoint(rng, count):
    """Writes and reads on separate rows, so a request lost to a core reset changes no read."""
    requests = []
    for _ in range(count):
        bank = rng.randrange(16)
        column = rng.randrange(128)
        if rng.random() < 0.3:
            address = line_address(bank, column, 0x10000 | rng.randrange(1 << 16))
            requests.append(dict(write=True, tag=rng.randrange(1024), address=address,
                                 data=rng.getrandbits(512)))
        else:
            address = line_address(bank, column, rng.randrange(1 << 16))
            requests.append(dict(write=False, tag=rng.randrange(1024), address=address, data=0))
    return requests


def requests_relock(rng):
    """A read frame and a write frame, both lost to one slice reset."""
    return [dict(write=False, tag=rng.randrange(1024), address=random_address(rng), data=0),
            dict(write=True, tag=rng.randrange(1024), address=random_address(rng), data=rng.getrandbits(512))]


def requests_restart(rng):
    """Reads piled on one bank, so that commands wait in the ingress queue, then spread reads."""
    piled = requests_reads(rng, 96, banks=[0])
    spread = requests_reads(rng, 96)
    return piled + spread


def requests_turnaround_edge(rng):
    """One read to an idle bank, read, write, read triples at the turnaround limit, then exact spacings."""
    def read(bank):
        return dict(write=False, tag=rng.randrange(1024), address=random_address(rng, [bank]), data=0)

    def write(bank):
        return dict(write=True, tag=rng.randrange(1024), address=random_address(rng, [bank]),
                    data=rng.getrandbits(512))

    requests = [read(5)]
    for first, middle, last in ((0, 4, 8), (1, 1, 2), (12, 9, 6), (3, 7, 11)):
        requests += [read(first), write(middle), read(last)]
    for request in list(requests):
        if request["write"]:
            requests.append(dict(write=False, tag=rng.randrange(1024), address=request["address"], data=0))

    # Exact spacings, once for each of two timing sets: a write and a read in
    # bank group 1, then a write to bank 6 and its read-back.
    for _ in range(2):
        requests += [write(4), read(5)]
        written = write(6)
        requests += [written, dict(write=False, tag=rng.randrange(1024), address=written["address"], data=0)]
    return requests


def ring_program(rng):
    """Register accesses with their expected results from the register model."""
    registers = RegisterFile()
    records = []

    def access(kind, address, data=0, flags=0):
        if kind == "read":
            status, value = registers.read(address)
            if registers.volatile(address):
                flags |= 1
            records.append((0x01, address, 0, flags, status, value, 0))
        else:
            previous = registers.read(address)[1]
            status, value = registers.write(address, data)
            if registers.volatile(address):
                flags |= 1
            records.append((0x02, address, data, flags, status, value, previous))

    # identity and control at power-on
    access("read", REG_ID)
    access("read", REG_CTRL)

    # range checks of every timing register, then the working set
    for address, (_, _, low, high) in TIMING_REGISTERS.items():
        access("write", address, low - 1)
        access("write", address, high + 1)
    for address, value in TIMING_SET:
        access("write", address, value)

    # unknown and read-only addresses
    for address in (0x03, 0x16, 0x2C, 0xFF):
        access("read", address)
        access("write", address, 0x1234)
    for address in (REG_ID, REG_STATUS, 0x20):
        access("write", address, 5)
    access("read", REG_STATUS)
    access("read", 0x20)
    access("read", 0x2B)
    access("write", REG_CTRL, 0x7)
    access("write", REG_CTRL, 0x100)

    # timing locked while TIMING_VALID is set
    access("write", REG_CTRL, 0x3)
    access("write", 0x04, 20)
    access("write", 0x15, 2000)
    access("read", 0x04)
    access("write", REG_CTRL, 0x2)
    access("write", 0x04, 20)
    access("read", 0x04)
    access("write", 0x04, 10)

    # ring reset inside a packet loses the write
    records.append((0x10, 0x08, 40, 0, 0, 0, 0))
    access("read", 0x08, flags=0x8)
    access("read", 0x07)

    # ring reset after the request left the host, either value but no repeat
    previous = registers.read(0x0B)[1]
    records.append((0x11, 0x0B, 33, 0, 0, 0, 0))
    records.append((0x01, 0x0B, 0, 0x2, STATUS_OK, 33, previous))
    access("write", 0x0B, 12)
    for address in TIMING_REGISTERS:
        access("read", address)
    access("read", REG_CTRL)

    # ring reset while idle, then an access in the first cycle out of reset
    records.append((0x20, 0, 0, 0, 0, 0, 0))
    access("write", 0x0C, 9, flags=0x8)
    records.append((0x20, 0, 0, 0, 0, 0, 0))
    access("read", 0x0C, flags=0x10)
    access("read", 0x0C)

    # core reset inside an access restores the reset values
    records.append((0x12, 0x0D, 9, 0, 0, 0, 0))
    registers.core_reset()
    for address in TIMING_REGISTERS:
        access("read", address)
    access("read", REG_CTRL)
    records.append((0x21, 0, 0, 0, 0, 0, 0))
    access("write", 0x0E, 8, flags=0x8)
    access("read", 0x0E)

    # reprogram after the core reset and start the link
    for address, value in TIMING_SET:
        access("write", address, value)
    access("write", REG_CTRL, 0x3)
    access("read", REG_CTRL)
    access("write", 0x05, 20)
    access("read", 0x05)
    return records


# =============================================================================
# Writers
# =============================================================================

def banner(name, description):
    rule = "// " + "=" * 77
    return [rule, "// %s : %s" % (name, description), rule,
            "// Generated by 'python3 model/vendace_mrl.py --cases tests/cases'; do not edit."]


def write_lines(directory, name, description, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("\n".join(banner(name, description) + lines) + "\n")
    return path


def request_files(directory, run, requests):
    request_lines = []
    beat_lines = []
    for request in requests:
        kind = REQUEST_WRITE if request["write"] else REQUEST_READ
        request_lines.append("%016x" % ((kind << 56) | (request["tag"] << 32) | request["address"]))
        if request["write"]:
            beat_lines.append("%0128x" % request["data"])
    request_lines.append("%016x" % (REQUEST_END << 56))
    beat_lines.append("0" * 128)
    expected = RequestModel().run(requests)
    expected_lines = ["%04x%0128x" % (tag, data) for tag, data in expected]
    expected_lines.append("ffff" + "0" * 128)
    written = [write_lines(directory, run + "_requests.hex", "requests of the %s run" % run, request_lines),
               write_lines(directory, run + "_beats.hex", "write beats of the %s run" % run, beat_lines),
               write_lines(directory, run + "_expected.hex", "expected responses of the %s run" % run,
                           expected_lines)]
    return written


def crc_vector_file(directory, rng):
    lines = []
    frames = [encode_frame(0, []), encode_frame(0, [], restart=True)]
    for index in range(14):
        count = rng.randint(1, 7)
        slots = [encode_slot(rng.randrange(1024), 0, random_address(rng)) for _ in range(count)]
        beat = None
        if index % 2:
            slots[rng.randrange(count)] |= 1 << 10
            beat = rng.getrandbits(512)
        while len(slots) < 7 and rng.random() < 0.3:
            slots.insert(rng.randrange(len(slots) + 1), None)
        frames.append(encode_frame(rng.randrange(4096), slots, beat))
    for word0, word1 in frames:
        lines.append("%0128x" % word0)
        lines.append("%0128x" % word1)
    return write_lines(directory, "crc_vectors.hex", "frames with their CRC", lines)


# A ring record is kind, address, write data, flags, status, value and
# alternative value. Kinds 01 and 02 are a read and a write, 10 to 12 cut a
# write by ring reset inside the packet, ring reset after it, or core reset,
# and 20 and 21 are idle ring and core resets. Flag bit 0 leaves the value
# unchecked, bit 1 allows the alternative, bit 3 starts the access in the
# first cycle that the logic is out of reset, and bit 4 in the first cycle
# after the port release, where a refusal is allowed.
def ring_file(directory, rng):
    lines = ["%02x%02x%08x%02x%02x%08x%08x" % record for record in ring_program(rng)]
    lines.append("ff" + "0" * 30)
    return write_lines(directory, "ring_accesses.hex", "register accesses and results", lines)


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    written = [crc_vector_file(directory, random.Random(1)), ring_file(directory, random.Random(2))]
    runs = {
        "workload": lambda rng: requests_reads(rng, 6144),
        "mixed": lambda rng: requests_mixed(rng, 240, 20, 0.4) + requests_turnaround(rng, 48),
        "crc_replay": lambda rng: requests_mixed(rng, 320, 40, 0.3),
        "skew": lambda rng: requests_reads(rng, 200),
        "rx_reset": lambda rng: requests_reads(rng, 40) + requests_relock(rng),
        "core_reset": lambda rng: requests_disjoint(rng, 900),
        "write_collide": lambda rng: requests_write_collide(rng, 160),
        "ingress_latency": lambda rng: requests_reads(rng, 16),
        "malformed": lambda rng: requests_mixed(rng, 60, 12, 0.4),
        "restart": requests_restart,
        "turnaround": requests_turnaround_edge,
    }
    for seed, (run, make) in enumerate(runs.items(), start=10):
        written += request_files(directory, run, make(random.Random(seed)))
    return written


# =============================================================================
# Self-test
# =============================================================================

class SelfTest:
    def __init__(self):
        self.failures = 0

    def expect(self, name, seen, wanted):
        if seen != wanted:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, seen, wanted))

    def run(self, poly=CRC_POLY):
        global CRC_POLY
        saved = CRC_POLY
        CRC_POLY = poly
        try:
            self.crc()
            self.frames()
            self.requests()
            self.registers()
        finally:
            CRC_POLY = saved
        return self.failures

    def crc(self):
        # hand-worked (a 0 bit feeds back 1, a 1 bit feeds back 0)
        self.expect("crc empty", crc_bits([]), 0xFFFFFFFF)
        self.expect("crc bit 0", crc_bits([0]), 0xFB3EE249)
        self.expect("crc bit 1", crc_bits([1]), 0xFFFFFFFE)
        self.expect("crc bits 00", crc_bits([0, 0]), 0xF2BCD925)
        # catalogue check value of this parameter set (CRC-32/MPEG-2)
        self.expect("crc 123456789", crc_bits(byte_bits(b"123456789")), 0x0376E6E7)
        zero = frame_crc(0, 0)
        self.expect("crc field ignored", frame_crc(0xDEADBEEF << 32, 0), zero)

    def frames(self):
        slot = encode_slot(5, 0, 0x1234567)
        word0, word1 = encode_frame(7, [slot])
        frame = decode_frame(word0, word1)
        self.expect("decode", (frame["seq"], frame["slots"], frame["crc_ok"]), (7, [slot], True))
        self.expect("corrupt beat", decode_frame(word0, word1 ^ 1)["crc_ok"], False)
        self.expect("corrupt header", decode_frame(word0 ^ (1 << 3), word1)["crc_ok"], False)

        check = FrameCheck()
        self.expect("silent while restart", check.receive(*encode_frame(0, [slot]))[0], "silent")
        self.expect("restart", check.receive(*encode_frame(0, [], restart=True))[0], "restart")
        self.expect("restart again is idle", check.receive(*encode_frame(0, [], restart=True))[0], "idle")
        self.expect("accept 0", check.receive(*encode_frame(0, [slot]))[0], "accepted")
        self.expect("ack", check.ack_seq, 0)
        self.expect("duplicate", check.receive(*encode_frame(0, [slot]))[:2], ("duplicate", False))
        self.expect("gap opens", check.receive(*encode_frame(2, [slot]))[:2], ("seq", True))
        self.expect("gap no second nak", check.receive(*encode_frame(3, [slot]))[:2], ("seq", False))
        self.expect("nak repeat", (check.cycles(1023), check.cycles(1)), (0, 1))
        word0, word1 = encode_frame(1, [slot])
        self.expect("bad crc in gap", check.receive(word0, word1 ^ 4)[:2], ("crc", False))
        self.expect("replay accepted", check.receive(*encode_frame(1, [slot]))[0], "accepted")
        write = encode_slot(9, 1, 0x42)
        self.expect("write without beat", check.receive(*encode_frame(2, [write]))[:2], ("malformed", True))
        self.expect("beat without write", check.receive(*encode_frame(2, [slot], 5))[0], "malformed")
        self.expect("two writes", check.receive(*encode_frame(2, [write, write], 5))[0], "malformed")
        self.expect("well formed", check.receive(*encode_frame(2, [slot, write], 5))[0], "accepted")
        word0, word1 = encode_frame(0, [])
        self.expect("bad idle", check.receive(word0 ^ 1, word1)[:2], ("crc", True))
        check.lock_regained()
        self.expect("counters", check.counters,
                    dict(frames_accepted=3, crc_errors=2, seq_drops=2, duplicates=1, malformed=3, naks=5))
        self.expect("wrap duplicate", (4095 - 0) % SEQ_MODULO >= 2048, True)

    def requests(self):
        model = RequestModel()
        address = line_address(3, 17, 999)
        self.expect("init word", init_word(0, 0), 0)
        self.expect("init word 1", init_word(0, 1), 0x9E3779B1 ^ (0x9E3779B1 >> 15))
        responses = model.run([
            dict(write=False, tag=1, address=address, data=0),
            dict(write=True, tag=2, address=address, data=77),
            dict(write=False, tag=3, address=address, data=0),
            dict(write=True, tag=4, address=address ^ 16, data=88),
            dict(write=False, tag=5, address=address, data=0),
        ])
        self.expect("read order", responses, [(1, init_line(address)), (3, 77), (5, 77)])

    def registers(self):
        registers = RegisterFile()
        self.expect("id", registers.read(0), (STATUS_OK, ID_VALUE))
        self.expect("trcd low", registers.write(0x04, 1), (STATUS_ERROR, 12))
        self.expect("trefi low", registers.write(0x15, 1023), (STATUS_ERROR, 7020))
        self.expect("trc high", registers.write(0x07, 127), (STATUS_OK, 127))
        self.expect("ctrl bits", registers.write(REG_CTRL, 4), (STATUS_ERROR, 2))
        self.expect("ctrl valid", registers.write(REG_CTRL, 3), (STATUS_OK, 3))
        self.expect("locked", registers.write(0x04, 20), (STATUS_ERROR, 12))
        self.expect("read only", registers.write(0x20, 1), (STATUS_ERROR, 0))
        self.expect("unknown", registers.read(0x03), (STATUS_ERROR, 0))
        registers.write(REG_CTRL, 2)
        self.expect("trtw at limit", (registers.write(0x09, 16), registers.write(0x0A, 7),
                                      registers.write(REG_TRTW, 10)), ((0, 16), (0, 7), (0, 10)))
        self.expect("trtw short", registers.write(REG_CTRL, 3), (STATUS_ERROR, 2))
        registers.write(REG_TRTW, 11)
        self.expect("trtw enough", registers.write(REG_CTRL, 3), (STATUS_OK, 3))
        registers.core_reset()
        self.expect("core reset", (registers.read(REG_CTRL), registers.read(0x07)),
                    ((STATUS_OK, 2), (STATUS_OK, 42)))


def verify_cases(directory):
    import tempfile
    with tempfile.TemporaryDirectory() as scratch:
        differences = 0
        for path in generate(scratch):
            name = os.path.basename(path)
            mine = os.path.join(directory, name)
            if not os.path.exists(mine) or open(mine).read() != open(path).read():
                print("FAIL %s differs from the model" % mine)
                differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description="Vendace-MRL reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--bad-poly", action="store_true",
                        help="run the self-test with a wrong polynomial, which must fail")
    parser.add_argument("--cases", metavar="DIR", help="write the test cases into DIR")
    parser.add_argument("--verify", metavar="DIR", help="compare DIR with freshly generated cases")
    args = parser.parse_args()

    status = 0
    if args.self_test:
        failures = SelfTest().run(0x04C11DB6 if args.bad_poly else CRC_POLY)
        print("SELF-TEST %s (%d failures)" % ("PASS" if failures == 0 else "FAIL", failures))
        status |= failures != 0
    if args.cases:
        for path in generate(args.cases):
            print("wrote", path)
    if args.verify:
        differences = verify_cases(args.verify)
        print("VERIFY %s" % ("PASS" if differences == 0 else "FAIL"))
        status |= differences != 0
    if not (args.self_test or args.cases or args.verify):
        parser.print_help()
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Teramo-KSE reference model."""

import os
import sys

# Status codes
OK = 0
PINNED_SET = 1
AUTH_FAIL = 2
DRAM_ERROR = 3
PARITY = 4
NOT_PRESENT = 5
DISABLED = 6
BAD_COMMAND = 7

STATUS_NAMES = {
    OK: "OK",
    PINNED_SET: "PINNED_SET",
    AUTH_FAIL: "AUTH_FAIL",
    DRAM_ERROR: "DRAM_ERROR",
    PARITY: "PARITY",
    NOT_PRESENT: "NOT_PRESENT",
    DISABLED: "DISABLED",
    BAD_COMMAND: "BAD_COMMAND",
}

# Tag states
TAG_INVALID = 0
TAG_CLEAN = 1
TAG_DIRTY = 2

SETS = 64
WAYS = 4
ENTRY_BYTES = 96
ENTRY_BEATS = 6
POWER_WALK_CYCLES = 256
CORE_WALK_CYCLES = 64
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
RETIRED_BEAT = 0xFFFF_FFFF_FFFF_FFFF << 64


# AES-256 (FIPS-197)

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    sbox = []
    for value in range(256):
        inverse = 0
        if value:
            # Raise to the power 254 to get the inverse in GF(2^8).
            inverse = 1
            for _ in range(254):
                inverse = _multiply(inverse, value)
        result = inverse
        for shift in range(1, 5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result ^ 0x63)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    """Return the 15 round keys of a 32-byte AES-256 key, 16 bytes each."""
    assert len(key) == 32
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    round_constant = 1
    for i in range(8, 60):
        word = list(words[i - 1])
        if i % 8 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= round_constant
            round_constant = _xtime(round_constant)
        elif i % 8 == 4:
            word = [SBOX[b] for b in word]
        words.append([a ^ b for a, b in zip(words[i - 8], word)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(15)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    return [
        _multiply(a0, 2) ^ _multiply(a1, 3) ^ a2 ^ a3,
        a0 ^ _multiply(a1, 2) ^ _multiply(a2, 3) ^ a3,
        a0 ^ a1 ^ _multiply(a2, 2) ^ _multiply(a3, 3),
        _multiply(a0, 3) ^ a1 ^ a2 ^ _multiply(a3, 2),
    ]


def aes_encrypt(round_keys, block):
    """Encrypt one 16-byte block. The state is column-major, as in FIPS-197."""
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for round_number in range(1, 15):
        state = [SBOX[b] for b in state]
        state = [state[(row + 4 * ((column + row) % 4))]
                 for column in range(4) for row in range(4)]
        if round_number != 14:
            mixed = []
            for column in range(4):
                mixed += _mix_column(state[4 * column:4 * column + 4])
            state = mixed
        state = [b ^ k for b, k in zip(state, round_keys[round_number])]
    return bytes(state)


# GCM (McGrew and Viega)

GHASH_R = 0xE1 << 120


def gf_multiply(x, y):
    """Multiply in GF(2^128) with the GCM bit order (bit 127 is x^0)."""
    product = 0
    value = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ GHASH_R
        else:
            value >>= 1
    return product


def ghash(hash_key, aad, ciphertext):
    def blocks(data):
        padded = data + bytes(-len(data) % 16)
        return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]

    lengths = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    accumulator = 0
    for block in blocks(aad) + blocks(ciphertext) + [lengths]:
        accumulator = gf_multiply(accumulator ^ block, hash_key)
    return accumulator


def _counter_blocks(iv, count):
    for i in range(count):
        yield iv + (2 + i).to_bytes(4, "big")


def gcm_crypt(key, iv, data):
    round_keys = expand_key(key)
    output = bytearray()
    count = (len(data) + 15) // 16
    for i, counter in enumerate(_counter_blocks(iv, count)):
        stream = aes_encrypt(round_keys, counter)
        chunk = data[16 * i:16 * i + 16]
        output += bytes(a ^ b for a, b in zip(chunk, stream))
    return bytes(output)


def gcm_tag(key, iv, aad, ciphertext):
    round_keys = expand_key(key)
    hash_key = int.from_bytes(aes_encrypt(round_keys, bytes(16)), "big")
    first = int.from_bytes(aes_encrypt(round_keys, iv + b"\x00\x00\x00\x01"), "big")
    return (first ^ ghash(hash_key, aad, ciphertext)).to_bytes(16, "big")


def gcm_seal(key, iv, plaintext, aad):
    """Return (ciphertext, tag) for a 96-bit IV."""
    assert len(iv) == 12
    ciphertext = gcm_crypt(key, iv, plaintext)
    return ciphertext, gcm_tag(key, iv, aad, ciphertext)


def gcm_open(key, iv, ciphertext, aad, tag):
    """Return the plaintext, or None if the tag does not match."""
    if gcm_tag(key, iv, aad, ciphertext) != tag:
        return None
    return gcm_crypt(key, iv, ciphertext)


# DRAM entry

def entry_iv(nonce):
    return bytes(4) + nonce.to_bytes(8, "big")


def key_blocks(key):
    """Split a 512-bit key into GCM plaintext blocks 0..3 (block 0 is key[127:0])."""
    return [(key >> (128 * i)) & MASK128 for i in range(4)]


def seal_entry(internal_key, nonce, index, key):
    """Return the six 128-bit beats of the DRAM entry of one key."""
    plaintext = b"".join(block.to_bytes(16, "big") for block in key_blocks(key))
    ciphertext, tag = gcm_seal(internal_key.to_bytes(32, "big"), entry_iv(nonce),
                               plaintext, index.to_bytes(2, "big"))
    beats = [nonce & MASK64]
    beats += [int.from_bytes(ciphertext[16 * i:16 * i + 16], "big") for i in range(4)]
    beats.append(int.from_bytes(tag, "big"))
    return beats


def open_entry(internal_key, index, beats):
    """Return (status, key) for the six beats read back for one index."""
    if beats[0] >> 64:
        return AUTH_FAIL, 0
    ciphertext = b"".join(beat.to_bytes(16, "big") for beat in beats[1:5])
    plaintext = gcm_open(internal_key.to_bytes(32, "big"), entry_iv(beats[0] & MASK64),
                         ciphertext, index.to_bytes(2, "big"), beats[5].to_bytes(16, "big"))
    if plaintext is None:
        return AUTH_FAIL, 0
    key = 0
    for i in range(4):
        key |= int.from_bytes(plaintext[16 * i:16 * i + 16], "big") << (128 * i)
    return OK, key


def entry_address(table_base, index):
    return (table_base & ~0xF) + ENTRY_BYTES * index


def bursts(address, beats):
    """Split a transfer at 4 KB boundaries, as (address, beats) pairs."""
    result = []
    while beats:
        room = (4096 - address % 4096) // 16
        count = min(beats, room)
        result.append((address, count))
        address += 16 * count
        beats -= count
    return result


# Engine

class Dram:
    """Beat store with error injection by entry index."""

    def __init__(self):
        self.beats = {}
        self.read_errors = set()
        self.write_errors = set()

    def read(self, address, count):
        return [self.beats.get(address + 16 * i, 0) for i in range(count)]

    def write(self, address, values):
        for i, value in enumerate(values):
            self.beats[address + 16 * i] = value


class Slot:
    def __init__(self):
        self.state = TAG_INVALID
        self.index = 0
        self.key = 0
        self.pinned = False
        self.parity_error = False


class Engine:
    """Transaction-level model of what the ports show, one request or command at a time.

    A request or command that the ports would not accept (the readies low)
    returns None and changes nothing.
    """

    def __init__(self, table_base=0, dram=None):
        self.table_base = table_base
        self.dram = dram if dram is not None else Dram()
        self.counts = {"hit": 0, "miss": 0, "spill": 0, "reload": 0}
        self.errors = set()
        self.parity_set = 0
        self.key_rows = [0] * (SETS * WAYS)
        self.key_output = 0
        self.walk_pending = False
        self.read_pending = False
        self.power_on_reset()
        self.finish_walk()

    def reset(self):
        """Core reset: the cache and the pins are lost, the key and the nonce counter stay.

        The key SRAM rows and the key on xts_rsp_key are kept, because the
        64-cycle walk clears the tags only. A core reset inside the power-on
        walk starts that walk again with all its cycles. A core reset in the
        read cycle after the walk stops neither the read nor the lock clear,
        which are taken at its first edge.
        """
        if self.read_pending:
            self._walk_read()
        self.sets = [[Slot() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.key_taken = False
        if self.walk_pending:
            self.walk_cycles = POWER_WALK_CYCLES
            self.walk_cycle = 0
        else:
            self.walk_cycles = CORE_WALK_CYCLES

    def power_on_reset(self):
        """Power-on reset: a core reset that also clears the held key and the nonce
        counter, sets the scan lock, clears the scan-used flag and clears every
        register that can hold a key, so xts_rsp_key reads zero. The key SRAM
        outputs keep their last read. The 256-cycle power-on walk and the read
        after it then run as clock() or finish_walk() advance."""
        self.reset()
        self.internal_key = None
        self.nonce = 0
        self.lock = True
        self.lock_input_seen = False
        self.scan_used = False
        self.walk_pending = True
        self.walk_cycles = POWER_WALK_CYCLES
        self.walk_cycle = 0
        self.rsp_key = 0

    @property
    def init_done(self):
        """STATUS.INIT_DONE after a power-on reset (the tag walk of a core reset is not timed)."""
        return not self.walk_pending

    def clock(self, cycles=1):
        """Run clk cycles of the power-on walk, each ending with its edge.

        Cycle 0 is the cycle in which rst_por_n rises. The edge that ends walk
        cycle n writes zero to key SRAM row n ({way, set}), and INIT_DONE is
        set from the cycle after the walk's last write. In that cycle every
        key SRAM reads once, and the lock clears at its edge.
        """
        for _ in range(cycles):
            if self.walk_pending:
                self.key_rows[self.walk_cycle & 0xFF] = 0
                if self.walk_cycle == self.walk_cycles - 1:
                    self.walk_pending = False
                    self.read_pending = True
            elif self.read_pending:
                self._walk_read()
            self.walk_cycle += 1

    def _walk_read(self):
        # Every row is zero here, so the row at the access address reads zero.
        self.key_output = self.key_rows[0]
        self.read_pending = False
        self.lock = self.lock_input_seen

    def finish_walk(self):
        """Run the power-on walk and the key SRAM read after it. Every key SRAM
        row and output is then zero, and the lock is clear unless a lock input
        (internal key, command beat, read beat) came since the power-on reset,
        the read cycle included."""
        while self.walk_pending or self.read_pending:
            self.clock()

    def _lock_input(self):
        self.lock = True
        self.lock_input_seen = True

    def scan_shift(self):
        """scan_en high for a shift: with the lock clear it sets the scan-used flag."""
        if not self.lock:
            self.scan_used = True

    @property
    def key_ready(self):
        return self.key_taken and not self.scan_used

    @property
    def accepting(self):
        """The XTS and command readies can be high (ENABLE aside)."""
        return not self.walk_pending and self.key_ready

    def take_key(self, internal_key):
        self._lock_input()
        if self.key_taken or self.walk_pending or self.scan_used:
            return
        if internal_key != self.internal_key:
            self.nonce = 0
        self.internal_key = internal_key
        self.key_taken = True

    # Tree PLRU over four ways: bit 0 picks the half, bits 1 and 2 the way in each half.
    # A bit value of 0 points at the lower side as the next victim.
    def _touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits | 2) if way == 0 else (bits & ~2)
        else:
            bits &= ~1
            bits = (bits | 4) if way == 2 else (bits & ~4)
        self.plru[set_index] = bits

    def _plru_way(self, set_index, allowed):
        bits = self.plru[set_index]
        lower = [0, 1] if not bits & 2 else [1, 0]
        upper = [2, 3] if not bits & 4 else [3, 2]
        order = lower + upper if not bits & 1 else upper + lower
        for way in order:
            if way in allowed:
                return way
        return None

    def _check_parity(self, set_index):
        found = False
        for slot in self.sets[set_index]:
            if slot.parity_error:
                slot.parity_error = False
                slot.state = TAG_INVALID
                slot.pinned = False
                found = True
        if found:
            self.errors.add("PARITY")
            self.parity_set = set_index
        return found

    def corrupt_tag(self, set_index, way):
        """Flip a tag bit: the next lookup of the set sees a parity error in that way."""
        self.sets[set_index][way].parity_error = True

    def _find(self, index):
        for way, slot in enumerate(self.sets[index % SETS]):
            if slot.state != TAG_INVALID and slot.index == index:
                return way
        return None

    def _victim(self, set_index):
        slots = self.sets[set_index]
        if all(slot.pinned for slot in slots):
            return None
        for way, slot in enumerate(slots):
            if slot.state == TAG_INVALID and not slot.pinned:
                return way
        allowed = [way for way, slot in enumerate(slots) if not slot.pinned]
        return self._plru_way(set_index, allowed)

    def _write_entry(self, index, beats):
        address = entry_address(self.table_base, index)
        if index in self.dram.write_errors:
            self.dram.write_errors.discard(index)
            self.errors.add("DRAM_WRITE")
            return False
        self.dram.write(address, beats)
        return True

    def _spill(self, slot):
        self.key_output = slot.key
        beats = seal_entry(self.internal_key, self.nonce, slot.index, slot.key)
        self.nonce = (self.nonce + 1) & MASK64
        if not self._write_entry(slot.index, beats):
            return False
        self.counts["spill"] += 1
        return True

    def _reload(self, index):
        self._lock_input()
        address = entry_address(self.table_base, index)
        beats = self.dram.read(address, ENTRY_BEATS)
        if index in self.dram.read_errors:
            self.dram.read_errors.discard(index)
            self.errors.add("DRAM_READ")
            return DRAM_ERROR, 0
        status, key = open_entry(self.internal_key, index, beats)
        if status != OK:
            self.errors.add("AUTH")
        return status, key

    def _claim(self, set_index, way):
        """Free a victim way. Return DRAM_ERROR if its spill fails (the victim stays)."""
        slot = self.sets[set_index][way]
        if slot.state == TAG_DIRTY and not self._spill(slot):
            return DRAM_ERROR
        slot.state = TAG_INVALID
        slot.pinned = False
        return OK

    def request(self, index):
        """XTS request. Return (status, key); key is 0 unless status is OK.

        The key stays on xts_rsp_key until the next response."""
        result = self._lookup(index)
        if result is not None:
            self.rsp_key = result[1]
        return result

    def _lookup(self, index):
        if not self.accepting:
            return None
        set_index = index % SETS
        parity = self._check_parity(set_index)
        way = self._find(index)
        if way is not None:
            self.counts["hit"] += 1
            self._touch(set_index, way)
            self.key_output = self.sets[set_index][way].key
            return OK, self.key_output
        if parity:
            return PARITY, 0

        way = self._victim(set_index)
        if way is None:
            self.errors.add("PINNED_SET")
            return PINNED_SET, 0
        self.counts["miss"] += 1
        self._touch(set_index, way)
        if self._claim(set_index, way) != OK:
            return DRAM_ERROR, 0
        status, key = self._reload(index)
        if status != OK:
            return status, 0
        slot = self.sets[set_index][way]
        slot.state = TAG_CLEAN
        slot.index = index
        slot.key = key
        self.key_rows[way * SETS + set_index] = key
        self.key_output = key
        self.counts["reload"] += 1
        return OK, key

    def install(self, index, key, pin=False):
        if not self.accepting:
            return None
        self._lock_input()
        set_index = index % SETS
        self._check_parity(set_index)
        way = self._find(index)
        if way is None:
            way = self._victim(set_index)
            if way is None:
                self.errors.add("PINNED_SET")
                return PINNED_SET
            self._touch(set_index, way)
            if self._claim(set_index, way) != OK:
                return DRAM_ERROR
        else:
            self._touch(set_index, way)
        slot = self.sets[set_index][way]
        if not self._write_entry(index, [RETIRED_BEAT]):
            slot.state = TAG_INVALID
            slot.pinned = False
            return DRAM_ERROR
        slot.state = TAG_DIRTY
        slot.index = index
        slot.key = key
        slot.pinned = pin
        self.key_rows[way * SETS + set_index] = key
        return OK

    def pin(self, index, value=True):
        if not self.accepting:
            return None
        self._lock_input()
        set_index = index % SETS
        self._check_parity(set_index)
        way = self._find(index)
        if way is None:
            return NOT_PRESENT
        self.sets[set_index][way].pinned = value
        return OK

    def unpin(self, index):
        return self.pin(index, False)

    def evict(self, index):
        if not self.accepting:
            return None
        self._lock_input()
        set_index = index % SETS
        self._check_parity(set_index)
        way = self._find(index)
        if way is None:
            return NOT_PRESENT
        return self._claim(set_index, way)

    def bad_command(self):
        if not self.accepting:
            return None
        self._lock_input()
        self.errors.add("BAD_COMMAND")
        return BAD_COMMAND


# Self-test

def _hex(text):
    return bytes.fromhex("".join(text.split()))


def _show(value):
    if isinstance(value, bytes):
        return value.hex()
    if isinstance(value, tuple):
        return "(" + ", ".join(_show(item) for item in value) + ")"
    if isinstance(value, int) and value > 0xFFFF:
        return hex(value)
    return repr(value)


def _check(name, got, expected, failures):
    if got == expected:
        print(f"  pass  {name}")
    else:
        print(f"  FAIL  {name}: got {_show(got)}, expected {_show(expected)}")
        failures.append(name)


def _aes_checks(failures):
    # FIPS-197, Appendix C.3 (AES-256)
    key = _hex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f")
    plaintext = _hex("00112233445566778899aabbccddeeff")
    expected = _hex("8ea2b7ca516745bfeafc49904b496089")
    _check("AES-256 FIPS-197 C.3", aes_encrypt(expand_key(key), plaintext), expected, failures)


def _gcm_checks(failures):
    # The Galois/Counter Mode of Operation (GCM), Appendix B, Test Cases 13 to 16
    zero_key = bytes(32)
    key = _hex("feffe9928665731c6d6a8f9467308308 feffe9928665731c6d6a8f9467308308")
    iv = _hex("cafebabefacedbaddecaf888")
    plaintext = _hex("d9313225f88406e5a55909c5aff5269a 86a7a9531534f7da2e4c303d8a318a72"
                     "1c3c0c95956809532fcf0e2449a6b525 b16aedf5aa0de657ba637b391aafd255")
    ciphertext = _hex("522dc1f099567d07f47f37a32a84427d 643a8cdcbfe5c0c97598a2bd2555d1aa"
                      "8cb08e48590dbb3da7b08b1056828838 c5f61e6393ba7a0abcc9f662898015ad")
    aad = _hex("feedfacedeadbeeffeedfacedeadbeef abaddad2")
    cases = [
        ("GCM test case 13", zero_key, bytes(12), b"", b"",
         b"", _hex("530f8afbc74536b9a963b4f1c4cb738b")),
        ("GCM test case 14", zero_key, bytes(12), bytes(16), b"",
         _hex("cea7403d4d606b6e074ec5d3baf39d18"), _hex("d0d1c8a799996bf0265b98b5d48ab919")),
        ("GCM test case 15", key, iv, plaintext, b"",
         ciphertext, _hex("b094dac5d93471bdec1a502270e3cc6c")),
        ("GCM test case 16", key, iv, plaintext[:60], aad,
         ciphertext[:60], _hex("76fc6ece0f4e1768cddf8853bb2d551b")),
    ]
    for name, case_key, case_iv, case_plaintext, case_aad, case_ciphertext, case_tag in cases:
        got = gcm_seal(case_key, case_iv, case_plaintext, case_aad)
        _check(name + " seal", got, (case_ciphertext, case_tag), failures)
        opened = gcm_open(case_key, case_iv, case_ciphertext, case_aad, case_tag)
        _check(name + " open", opened, case_plaintext, failures)
        bad_tag = bytes([case_tag[0] ^ 1]) + case_tag[1:]
        _check(name + " open with a bad tag", gcm_open(case_key, case_iv, case_ciphertext,
                                                       case_aad, bad_tag), None, failures)


def _entry_checks(failures):
    internal_key = VECTOR_INTERNAL_KEY
    key = vector_key(0)
    beats = seal_entry(internal_key, 5, 0x0123, key)
    _check("entry beat 0 holds the nonce", beats[0], 5, failures)
    _check("entry opens", open_entry(internal_key, 0x0123, beats), (OK, key), failures)
    _check("entry under another index fails", open_entry(internal_key, 0x0124, beats)[0],
           AUTH_FAIL, failures)
    _check("retired entry fails", open_entry(internal_key, 0x0123, [RETIRED_BEAT] + beats[1:])[0],
           AUTH_FAIL, failures)
    _check("4 KB split of index 42", bursts(entry_address(0, 42), 6), [(4032, 4), (4096, 2)],
           failures)


def _engine_checks(failures):
    internal_key = VECTOR_INTERNAL_KEY
    engine = Engine(table_base=0x1000)
    engine.take_key(internal_key)
    keys = {index: vector_key(index) for index in range(8)}

    # Install, evict, reload
    _check("install 3", engine.install(3, keys[3]), OK, failures)
    _check("hit on 3", engine.request(3), (OK, keys[3]), failures)
    _check("evict 3 spills with nonce 0", (engine.evict(3), engine.nonce), (OK, 1), failures)
    _check("reload 3", engine.request(3), (OK, keys[3]), failures)
    _check("evict of an absent index", engine.evict(0x40 + 3), NOT_PRESENT, failures)

    # Replaced key after a core reset
    _check("install 3 again", engine.install(3, keys[4]), OK, failures)
    engine.reset()
    engine.take_key(internal_key)
    _check("lost key after reset", engine.request(3), (AUTH_FAIL, 0), failures)

    # Fully pinned set
    for way in range(WAYS):
        engine.install(5 + 64 * way, keys[way], pin=True)
    _check("request to a fully pinned set", engine.request(5 + 64 * 4), (PINNED_SET, 0), failures)
    _check("unpin", engine.unpin(5), OK, failures)
    _check("install into the freed way", engine.install(5 + 64 * 4, keys[6]), OK, failures)
    _check("unpinned dirty key was spilled", engine.request(5), (OK, keys[0]), failures)

    # Tree PLRU: after a hit on way 1 the victim comes from ways 2 and 3
    for number, index in enumerate([9, 9 + 64, 9 + 128, 9 + 192]):
        engine.install(index, keys[number])
    engine.request(9 + 64)
    _check("miss to a full set", engine.request(9 + 256), (AUTH_FAIL, 0), failures)
    _check("PLRU victim is way 2", [engine._find(9 + 64 * n) for n in range(4)],
           [0, 1, None, 3], failures)
    _check("victim was spilled", engine.request(9 + 128), (OK, keys[2]), failures)

    # Spill write error keeps the victim
    engine.install(7, keys[7])
    engine.dram.write_errors.add(7)
    _check("evict with a write error", engine.evict(7), DRAM_ERROR, failures)
    _check("victim still cached", engine.request(7), (OK, keys[7]), failures)

    # Parity error in the looked-up set
    way = engine._find(7)
    engine.corrupt_tag(7, way)
    _check("parity error on a lookup", engine.request(7), (PARITY, 0), failures)


def _reset_checks(failures):
    internal_key = VECTOR_INTERNAL_KEY
    other_key = internal_key ^ 1
    engine = Engine(table_base=0x1000)
    keys = {index: vector_key(index) for index in range(8)}
    engine.take_key(internal_key)
    engine.install(3, keys[3])
    engine.evict(3)
    engine.install(4, keys[4])
    engine.request(4)

    # Core reset
    engine.reset()
    _check("a core reset walks the tags for 64 cycles", engine.walk_cycles, CORE_WALK_CYCLES, failures)
    _check("a core reset keeps the key on xts_rsp_key", engine.rsp_key, keys[4], failures)
    engine.take_key(internal_key)
    _check("a core reset keeps the key SRAM rows", engine.key_rows[4], keys[4], failures)
    _check("a core reset keeps the nonce counter", engine.nonce, 1, failures)

    # Power-on reset with a lock input in the walk, then the same key
    engine.power_on_reset()
    _check("the power-on walk runs 256 cycles", engine.walk_cycles, 256, failures)
    _check("a power-on reset clears the key on xts_rsp_key", engine.rsp_key, 0, failures)
    _check("no request accepted in the power-on walk", engine.request(3), None, failures)
    engine.reset()
    _check("a core reset in the power-on walk restarts it with all its cycles",
           (engine.walk_pending, engine.walk_cycles), (True, 256), failures)
    engine.take_key(internal_key)
    _check("a key in the walk is not taken", engine.key_ready, False, failures)
    engine.finish_walk()
    _check("a key in the walk keeps the lock set", engine.lock, True, failures)
    _check("every key SRAM row is zero after the walk", any(engine.key_rows), False, failures)
    engine.scan_shift()
    _check("a shift under the lock leaves the scan-used flag clear", engine.scan_used, False, failures)
    engine.take_key(internal_key)
    _check("the key is taken after the walk", engine.key_ready, True, failures)
    engine.install(5, keys[5])
    engine.evict(5)
    _check("the same key after a power-on reset starts at nonce 0",
           engine.dram.read(entry_address(0x1000, 5), 1)[0], 0, failures)
    _check("an entry sealed before opens under the same key", engine.request(3), (OK, keys[3]), failures)
    _check("a key lost in the power-on reset answers its retired entry", engine.request(4), (AUTH_FAIL, 0), failures)

    # Scan with the lock clear
    engine.power_on_reset()
    engine.finish_walk()
    _check("the lock clears after a walk with no lock input", engine.lock, False, failures)
    engine.scan_shift()
    engine.take_key(other_key)
    _check("a scanned device refuses the key", (engine.scan_used, engine.key_ready, engine.request(3)),
           (True, False, None), failures)
    engine.reset()
    engine.take_key(other_key)
    _check("a core reset keeps the scan-used flag", engine.key_ready, False, failures)
    engine.power_on_reset()
    engine.finish_walk()
    engine.take_key(other_key)
    _check("a power-on reset restores service, entries under the old key fail",
           (engine.key_ready, engine.request(3)), (True, (AUTH_FAIL, 0)), failures)


def _first_cycles(engine):
    """Power-on reset, then the first cycle with INIT_DONE and the first with the lock clear."""
    engine.power_on_reset()
    init_cycle = None
    unlock_cycle = None
    while unlock_cycle is None and engine.walk_cycle < 1000:
        if init_cycle is None and engine.init_done:
            init_cycle = engine.walk_cycle
        if not engine.lock:
            unlock_cycle = engine.walk_cycle
        engine.clock()
    return init_cycle, unlock_cycle


def _walk_checks(failures):
    internal_key = VECTOR_INTERNAL_KEY
    engine = Engine(table_base=0x1000)
    engine.take_key(internal_key)
    key = vector_key(1)

    # Cycle numbers from the rise of rst_por_n
    init_cycle, unlock_cycle = _first_cycles(engine)
    _check("INIT_DONE is first set in cycle 256", init_cycle, 256, failures)
    _check("the lock is first clear in cycle 257", unlock_cycle, 257, failures)
    _check("the tester can raise scan_en from cycle 265", unlock_cycle + 8, 265, failures)

    # Rows in walk order, and the key SRAM output through the walk (review case P1)
    engine.power_on_reset()
    engine.finish_walk()
    engine.take_key(internal_key)
    engine.install(17, key)
    way = engine._find(17)
    row = way * SETS + 17
    _check("a hit puts the key on the key SRAM outputs", (engine.request(17), engine.key_output),
           ((OK, key), key), failures)
    engine.power_on_reset()
    engine.clock(row)
    _check("the walk has not reached the key's row in cycle %d" % row, engine.key_rows[row], key, failures)
    engine.clock(1)
    _check("the edge that ends walk cycle %d zeroes row %d" % (row, row), engine.key_rows[row], 0, failures)
    engine.clock(254 - row)
    _check("cycle 255 is in the walk, with the lock set",
           (engine.walk_cycle, engine.init_done, engine.lock), (255, False, True), failures)
    engine.clock(1)
    _check("cycle 256 has INIT_DONE, every row zero and the lock still set",
           (engine.init_done, any(engine.key_rows), engine.lock), (True, False, True), failures)
    _check("the key SRAM outputs keep the key through the writes", engine.key_output, key, failures)
    engine.scan_shift()
    _check("scan_en in cycle 256 leaves the scan-used flag clear", engine.scan_used, False, failures)
    engine.clock(1)
    _check("the read in cycle 256 zeroes the outputs and clears the lock",
           (engine.key_output, engine.lock), (0, False), failures)
    engine.scan_shift()
    _check("scan_en in cycle 257 sets the scan-used flag", engine.scan_used, True, failures)

    # Lock input and core reset in the read cycle
    engine.power_on_reset()
    engine.clock(256)
    engine.take_key(internal_key)
    engine.clock(1)
    _check("a key taken in cycle 256 keeps the lock set", (engine.key_ready, engine.lock), (True, True),
           failures)
    engine.power_on_reset()
    engine.finish_walk()
    engine.take_key(internal_key)
    engine.install(17, key)
    engine.request(17)
    engine.power_on_reset()
    engine.clock(256)
    engine.reset()
    _check("a core reset in cycle 256 still reads and clears the lock, then walks the tags",
           (engine.key_output, engine.lock, engine.walk_cycles), (0, False, CORE_WALK_CYCLES), failures)
    engine.power_on_reset()
    engine.clock(255)
    engine.reset()
    _check("a core reset in cycle 255 restarts the walk at cycle 0",
           (engine.init_done, engine.lock, engine.walk_cycle, engine.walk_cycles),
           (False, True, 0, POWER_WALK_CYCLES), failures)
    engine.clock(256)
    _check("the restarted walk sets INIT_DONE after 256 more cycles", engine.init_done, True, failures)


def selftest():
    failures = []
    print("selftest: AES-256")
    _aes_checks(failures)
    print("selftest: AES-256-GCM")
    _gcm_checks(failures)
    print("selftest: DRAM entry")
    _entry_checks(failures)
    print("selftest: engine")
    _engine_checks(failures)
    print("selftest: resets and scan lock")
    _reset_checks(failures)
    print("selftest: power-on walk timing")
    _walk_checks(failures)
    if failures:
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: all passed")
    return 0


# Test vectors

VECTOR_INTERNAL_KEY = int("5a0c3e71b29d48f6a13c7e5d90b26f84c7e1235a9f0d4b86e2179ac053d8f16b", 16)

# Index 0x002A has its entry across a 4 KB boundary at table base 0 (96 * 42 = 4032),
# and 0x0005, 0x0045 and 0x0085 share set 5.
VECTOR_INDICES = [0x0000, 0x0005, 0x0045, 0x0085, 0x002A, 0x1234, 0x8A5B, 0xFFFF]


def vector_key(number):
    return int.from_bytes(bytes((37 * number + 11 * i + 0x5C) & 0xFF for i in range(64)), "big")


def vectors(path):
    lines = ["// generated by model/kse_model.py vectors"]
    for nonce, index in enumerate(VECTOR_INDICES):
        key = vector_key(nonce)
        words = [VECTOR_INTERNAL_KEY >> 128, VECTOR_INTERNAL_KEY & MASK128,
                 (index << 64) | nonce]
        words += key_blocks(key)
        words += seal_entry(VECTOR_INTERNAL_KEY, nonce, index, key)
        lines += [f"{word:032x}" for word in words]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"vectors: wrote {len(VECTOR_INDICES)} vectors to {path}")


def main(arguments):
    if arguments[:1] == ["selftest"]:
        return selftest()
    if arguments[:1] == ["vectors"]:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        path = arguments[1] if len(arguments) > 1 else os.path.join(
            root, "tests", "cases", "kse_gcm_vectors.hex")
        vectors(path)
        return 0
    print("usage: kse_model.py selftest | vectors [PATH]")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

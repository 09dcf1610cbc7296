MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# SM4

SBOX = bytes.fromhex(
    "d690e9fecce13db716b614c228fb2c05"
    "2b679a762abe04c3aa44132649860699"
    "9c4250f491ef987a33540b43edcfac62"
    "e4b31ca9c908e89580df94fa758f3fa6"
    "4707a7fcf37317ba83593c19e6854fa8"
    "686b81b27164da8bf8eb0f4b70569d35"
    "1e240e5e6358d1a225227c3b01217887"
    "d40046579fd327524c3602e7a0c4c89e"
    "eabf8ad240c738b5a3f7f2cef96115a1"
    "e0ae5da49b341a55ad933230f58cb1e3"
    "1df6e22e8266ca60c02923ab0d534e6f"
    "d5db3745defd8e2f03ff6a726d6c5b51"
    "8d1baf92bbddbc7f11d95c411f105ad8"
    "0ac13188a5cd7bbd2d74d012b8e5b4b0"
    "8969974a0c96777e65b9f109c56ec684"
    "18f07dec3adc4d2079ee5f3ed7cb3948"
)

FK = (0xA3B1BAC6, 0x56AA3350, 0x677D9197, 0xB27022DC)

# CK byte j of word i is (4i + j) x 7 mod 256.
CK = tuple(
    sum((((4 * i + j) * 7) & 0xFF) << (24 - 8 * j) for j in range(4)) for i in range(32)
)


def rotl32(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK32


def tau(x):
    return (
        (SBOX[x >> 24] << 24)
        | (SBOX[(x >> 16) & 0xFF] << 16)
        | (SBOX[(x >> 8) & 0xFF] << 8)
        | SBOX[x & 0xFF]
    )


def round_transform(x):
    b = tau(x)
    return b ^ rotl32(b, 2) ^ rotl32(b, 10) ^ rotl32(b, 18) ^ rotl32(b, 24)


def key_transform(x):
    b = tau(x)
    return b ^ rotl32(b, 13) ^ rotl32(b, 23)


def words(block):
    return [(block >> (96 - 32 * i)) & MASK32 for i in range(4)]


def sm4_round_keys(key):
    k = [w ^ f for w, f in zip(words(key), FK)]
    round_keys = []
    for i in range(32):
        new = k[i] ^ key_transform(k[i + 1] ^ k[i + 2] ^ k[i + 3] ^ CK[i])
        k.append(new)
        round_keys.append(new)
    return round_keys


def sm4_encrypt_with(round_keys, block):
    x = words(block)
    for i in range(32):
        x.append(x[i] ^ round_transform(x[i + 1] ^ x[i + 2] ^ x[i + 3] ^ round_keys[i]))
    y = x[35], x[34], x[33], x[32]
    return (y[0] << 96) | (y[1] << 64) | (y[2] << 32) | y[3]


def sm4_encrypt(key, block):
    return sm4_encrypt_with(sm4_round_keys(key), block)


# GF(2^64), field polynomial x^64 + x^4 + x^3 + x + 1

FIELD_LOW = 0x1B


def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def reduce(value):
    """Reduce a carry-less product of up to 127 bits modulo the field polynomial."""
    for bit in range(value.bit_length() - 1, 63, -1):
        if value >> bit & 1:
            value ^= (FIELD_LOW | (1 << 64)) << (bit - 64)
    return value


def gf_mul(a, b):
    return reduce(clmul(a, b))


def gf_power(h, n):
    result = 1
    while n:
        if n & 1:
            result = gf_mul(result, h)
        h = gf_mul(h, h)
        n >>= 1
    return result


# KEY POWERS, NONCE, TAG

CHUNK_WORDS = 128
CHUNK_BEATS = 64


def key_power_words(h):
    """The 32 words of 256 bits that hold H^128 down to H^1 for one slot."""
    powers = [None] + [gf_power(h, n) for n in range(1, CHUNK_WORDS + 1)]
    table = []
    for k in range(32):
        word = 0
        for lane in range(4):
            word |= powers[CHUNK_WORDS - 4 * k - lane] << (64 * lane)
        table.append(word)
    return table


def nonce(version, tensor, layer, chunk_index):
    assert version >> 56 == 0 and tensor >> 9 == 0 and layer >> 8 == 0 and chunk_index >> 22 == 0
    return (version << 72) | (tensor << 63) | (layer << 55) | (chunk_index << 33)


def pad(key, version, tensor, layer, chunk_index):
    return sm4_encrypt(key, nonce(version, tensor, layer, chunk_index)) >> 64


def chunk_hash(h, chunk_words):
    """Sum of w_i x H^(128-i), reduced, without the pad."""
    assert len(chunk_words) == CHUNK_WORDS
    total = 0
    power = h
    for word in reversed(chunk_words):
        total ^= clmul(word, power)
        power = gf_mul(power, h)
    return reduce(total)


def chunk_hash_by_beats(powers_table, beats):
    """The same sum as the engine forms it: per beat, with the key-power words."""
    total = 0
    for b, beat in enumerate(beats):
        word = powers_table[b >> 1] >> (128 * (b & 1))
        total ^= clmul(beat & MASK64, word & MASK64)
        total ^= clmul(beat >> 64, (word >> 64) & MASK64)
    return reduce(total)


def tag(key, h, version, tensor, layer, chunk_index, chunk_words):
    return chunk_hash(h, chunk_words) ^ pad(key, version, tensor, layer, chunk_index)


def beats_of(chunk_words):
    return [chunk_words[2 * b] | (chunk_words[2 * b + 1] << 64) for b in range(CHUNK_BEATS)]


def words_of(beats):
    out = []
    for beat in beats:
        out += [beat & MASK64, beat >> 64]
    return out


# TEST DATA

def splitmix64(x):
    x = (x + 0x9E3779B97F4A7C15) & MASK64
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & MASK64
    return x ^ (x >> 31)


def chunk_data(mode, seed):
    """Chunk words for a case: 'mix' gives splitmix64(seed + i), 'fill' repeats seed."""
    if mode == "mix":
        return [splitmix64((seed + i) & MASK64) for i in range(CHUNK_WORDS)]
    if mode == "fill":
        return [seed & MASK64] * CHUNK_WORDS
    raise ValueError(mode)


# TRANSACTIONS

OKAY = 0
SLVERR = 2

CAUSE_MALFORMED = 1
CAUSE_TENSOR = 2
CAUSE_ADDRESS = 3
CAUSE_KEY_SLOT = 4
CAUSE_STROBE = 5
CAUSE_COMPARE = 6
CAUSE_READ_ERROR = 7
CAUSE_WRITE_ERROR = 8
CAUSE_FETCH_ERROR = 9
CAUSE_LINE_WRITE_ERROR = 10
CAUSE_BUMP = 11


class Engine:
    # Same-chunk requests run in acceptance order and others commute, so
    # this sequential model gives the response of every request.

    def __init__(self):
        self.tensors = {}
        self.keys = [None, None]
        self.powers = [[0] * 32, [0] * 32]
        self.key_valid = [False, False]
        self.mac_base = 0
        self.memory = {}
        self.errors = []

    # commands

    def tensor_set(self, tensor, base, length, version, slot):
        self.tensors[tensor] = {"base": base, "length": length, "version": version, "slot": slot}

    def tensor_clear(self, tensor):
        self.tensors.pop(tensor, None)

    def bump(self, tensor, slot):
        if tensor not in self.tensors:
            self.errors.append(CAUSE_BUMP)
            return False
        entry = self.tensors[tensor]
        entry["version"] = (entry["version"] + 1) & ((1 << 56) - 1)
        entry["slot"] = slot
        return True

    def key_load(self, slot, key):
        self.keys[slot] = key
        self.key_valid[slot] = True

    def powers_write(self, slot, index, word):
        self.powers[slot][index] = word

    def load_mac_key(self, slot, h):
        for index, word in enumerate(key_power_words(h)):
            self.powers_write(slot, index, word)

    def core_reset(self):
        self.tensors = {}
        self.key_valid = [False, False]
        self.mac_base = 0

    # memory

    def _read_beats(self, address):
        return [self.memory.get(address + 16 * b, 0) for b in range(CHUNK_BEATS)]

    def _mac_address(self, chunk):
        return ((self.mac_base & ~0x3F) + 8 * chunk) & 0xFFFFFFFF

    def read_mac(self, chunk):
        address = self._mac_address(chunk)
        beat = self.memory.get(address & ~0xF, 0)
        return (beat >> (64 * ((address >> 3) & 1))) & MASK64

    def write_mac(self, chunk, value):
        address = self._mac_address(chunk)
        beat_address = address & ~0xF
        shift = 64 * ((address >> 3) & 1)
        beat = self.memory.get(beat_address, 0) & ~(MASK64 << shift)
        self.memory[beat_address] = beat | (value << shift)

    # requests

    def check(self, address, length, size, burst, tensor, layer, chunk_index):
        if burst != 1 or size != 4 or length != 63 or address & 0x3FF:
            return CAUSE_MALFORMED
        entry = self.tensors.get(tensor)
        if entry is None:
            return CAUSE_TENSOR
        chunk = address >> 10
        if chunk_index >= entry["length"] or chunk != (entry["base"] + chunk_index) & ((1 << 22) - 1):
            return CAUSE_ADDRESS
        if not self.key_valid[entry["slot"]]:
            return CAUSE_KEY_SLOT
        return 0

    def _tag(self, tensor, layer, chunk_index, beats):
        entry = self.tensors[tensor]
        slot = entry["slot"]
        hashed = chunk_hash_by_beats(self.powers[slot], beats)
        return hashed ^ pad(self.keys[slot], entry["version"], tensor, layer, chunk_index)

    def write(self, address, tensor, layer, chunk_index, beats, strobes=None,
              length=63, size=4, burst=1):
        """Returns BRESP. strobes is a list of 16-bit WSTRB values, all ones by default."""
        cause = self.check(address, length, size, burst, tensor, layer, chunk_index)
        if cause:
            self.errors.append(cause)
            return SLVERR
        strobes = strobes or [0xFFFF] * CHUNK_BEATS
        partial = False
        for b, beat in enumerate(beats):
            if strobes[b] != 0xFFFF:
                partial = True
            if partial:
                continue
            self.memory[address + 16 * b] = beat
        if partial:
            self.errors.append(CAUSE_STROBE)
            return SLVERR
        self.write_mac(address >> 10, self._tag(tensor, layer, chunk_index, beats))
        return OKAY

    def read(self, address, tensor, layer, chunk_index, length=63, size=4, burst=1):
        """Returns (beats, RRESP, poison of the last beat)."""
        cause = self.check(address, length, size, burst, tensor, layer, chunk_index)
        if cause:
            self.errors.append(cause)
            return [0] * (length + 1), SLVERR, 0
        beats = self._read_beats(address)
        computed = self._tag(tensor, layer, chunk_index, beats)
        poison = int(computed != self.read_mac(address >> 10))
        if poison:
            self.errors.append(CAUSE_COMPARE)
        return beats, OKAY, poison

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mie_ref as ref

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

STANDARD_KEY = 0x0123456789ABCDEFFEDCBA9876543210

results = {"passed": 0, "failed": 0}


def check(name, condition):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}")


# INDEPENDENT REFERENCES

def gf_mul_serial(a, b):
    """Multiply one bit of b at a time, reducing after every shift of a."""
    product = 0
    for _ in range(64):
        if b & 1:
            product ^= a
        b >>= 1
        carry = a >> 63
        a = (a << 1) & ref.MASK64
        if carry:
            a ^= 0x1B
    return product


def gf_inverse_by_power(a):
    return ref.gf_power(a, (1 << 64) - 2)


def sbox_from_structure():
    """The SM4 S-box as an affine map, inversion in GF(2^8) mod 0x1F5, and the same affine map."""
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a & 0x100:
                a ^= 0x1F5
        return product

    inverse = [0] * 256
    for a in range(1, 256):
        inverse[a] = next(b for b in range(1, 256) if multiply(a, b) == 1)

    def affine(x):
        out = 0
        for i in range(8):
            row = ((0xD3 >> i) | (0xD3 << (8 - i))) & 0xFF
            out = (out << 1) | (bin(row & x).count("1") & 1)
        return out ^ 0xD3

    return bytes(affine(inverse[affine(x)]) for x in range(256))


def sm4_iterated(key, block, count):
    """Encrypt count times with table lookups, fast enough for the million-fold vector."""
    def linear(b):
        return b ^ ref.rotl32(b, 2) ^ ref.rotl32(b, 10) ^ ref.rotl32(b, 18) ^ ref.rotl32(b, 24)

    tables = [[linear(ref.SBOX[x] << shift) for x in range(256)] for shift in (24, 16, 8, 0)]
    t0, t1, t2, t3 = tables
    round_keys = ref.sm4_round_keys(key)
    x = ref.words(block)
    for _ in range(count):
        x0, x1, x2, x3 = x
        for rk in round_keys:
            t = x1 ^ x2 ^ x3 ^ rk
            x0, x1, x2, x3 = x1, x2, x3, x0 ^ t0[t >> 24] ^ t1[(t >> 16) & 255] ^ t2[(t >> 8) & 255] ^ t3[t & 255]
        x = [x3, x2, x1, x0]
    return (x[0] << 96) | (x[1] << 64) | (x[2] << 32) | x[3]


# SM4

def test_sm4():
    check("sm4 standard vector", ref.sm4_encrypt(STANDARD_KEY, STANDARD_KEY)
          == 0x681EDF34D206965E86B3E94F536E4246)
    round_keys = ref.sm4_round_keys(STANDARD_KEY)
    check("sm4 first round key", round_keys[0] == 0xF12186F9)
    check("sm4 last round key", round_keys[31] == 0x9124A012)
    check("sm4 s-box structure", sbox_from_structure() == ref.SBOX)
    check("sm4 pad of the standard block", ref.sm4_encrypt(STANDARD_KEY, STANDARD_KEY) >> 64
          == 0x681EDF34D206965E)


def test_sm4_million():
    check("sm4 million-fold vector", sm4_iterated(STANDARD_KEY, STANDARD_KEY, 1000000)
          == 0x595298C7C6FD271F0402F804C33D3F66)


# GF(2^64)

def test_gf(rng):
    check("x^63 x x", ref.gf_mul(1 << 63, 2) == 0x1B)
    check("x^63 x x^63", ref.gf_mul(1 << 63, 1 << 63) == 0xC00000000000005A)
    check("one", ref.gf_mul(1, 0x123456789ABCDEF0) == 0x123456789ABCDEF0)
    check("zero", ref.gf_mul(0, ref.MASK64) == 0)
    for i in range(200):
        a, b, c = rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(64)
        check(f"gf serial {i}", ref.gf_mul(a, b) == gf_mul_serial(a, b))
        check(f"gf commutes {i}", ref.gf_mul(a, b) == ref.gf_mul(b, a))
        check(f"gf distributes {i}", ref.gf_mul(a, b ^ c) == ref.gf_mul(a, b) ^ ref.gf_mul(a, c))
    for i in range(5):
        a = rng.getrandbits(64) | 1
        check(f"gf inverse {i}", ref.gf_mul(a, gf_inverse_by_power(a)) == 1)
    check("gf power", ref.gf_power(2, 64) == 0x1B)


# KEY POWERS, NONCE, TAG

def test_layout(rng):
    h = rng.getrandbits(64)
    table = ref.key_power_words(h)
    check("powers word 0 lane 0", table[0] & ref.MASK64 == ref.gf_power(h, 128))
    check("powers word 0 lane 3", table[0] >> 192 == ref.gf_power(h, 125))
    check("powers word 31 lane 3", table[31] >> 192 == h)
    check("powers word 31 lane 2", (table[31] >> 128) & ref.MASK64 == ref.gf_power(h, 2))

    check("nonce version", ref.nonce(1, 0, 0, 0) == 1 << 72)
    check("nonce tensor", ref.nonce(0, 1, 0, 0) == 1 << 63)
    check("nonce layer", ref.nonce(0, 0, 1, 0) == 1 << 55)
    check("nonce chunk index", ref.nonce(0, 0, 0, 1) == 1 << 33)
    check("nonce all ones", ref.nonce((1 << 56) - 1, 511, 255, (1 << 22) - 1)
          == ref.MASK128 ^ ((1 << 33) - 1))
    check("nonce first word", ref.nonce(0xABCDEF12345678, 0, 0, 0) >> 96 == 0xABCDEF12)


def test_tag(rng):
    key = rng.getrandbits(128)
    h = rng.getrandbits(64)
    version, tensor, layer, index = rng.getrandbits(56), 5, 6, 7
    pad = ref.pad(key, version, tensor, layer, index)
    zeros = [0] * 128
    check("tag of zeros is the pad", ref.tag(key, h, version, tensor, layer, index, zeros) == pad)

    for i in (0, 1, 64, 127):
        single = [0] * 128
        single[i] = 1
        check(f"tag of word {i}", ref.tag(key, h, version, tensor, layer, index, single)
              == ref.gf_power(h, 128 - i) ^ pad)

    ones = [ref.MASK64] * 128
    folded = 0
    for word in ones:
        folded ^= word
    check("tag with H = 1", ref.tag(key, 1, version, tensor, layer, index, ones) == folded ^ pad)

    table = ref.key_power_words(h)
    for i in range(10):
        data = [rng.getrandbits(64) for _ in range(128)]
        other = [rng.getrandbits(64) for _ in range(128)]
        check(f"beats against words {i}", ref.chunk_hash_by_beats(table, ref.beats_of(data))
              == ref.chunk_hash(h, data))
        check(f"beats round trip {i}", ref.words_of(ref.beats_of(data)) == data)
        mixed = [a ^ b for a, b in zip(data, other)]
        check(f"tag linear {i}", ref.tag(key, h, version, tensor, layer, index, mixed)
              ^ ref.tag(key, h, version, tensor, layer, index, data)
              ^ ref.tag(key, h, version, tensor, layer, index, other) == pad)

    # Horner form: ((w0 H + w1) H + ... + w127) H
    data = [rng.getrandbits(64) for _ in range(128)]
    horner = 0
    for word in data:
        horner = ref.gf_mul(horner ^ word, h)
    check("hash in Horner form", ref.chunk_hash(h, data) == horner)


# TRANSACTIONS

def test_engine():
    engine = ref.Engine()
    engine.mac_base = 0x40000000
    engine.tensor_set(1, 0x100, 16, 7, 0)
    engine.key_load(0, 0x11)
    engine.load_mac_key(0, 0x9E3779B97F4A7C15)
    data = ref.beats_of(ref.chunk_data("mix", 3))
    address = 0x101 << 10

    check("write okay", engine.write(address, 1, 2, 1, data) == ref.OKAY)
    beats, response, poison = engine.read(address, 1, 2, 1)
    check("read after write", (beats, response, poison) == (data, ref.OKAY, 0))

    mac_address = 0x40000000 + 8 * 0x101
    check("mac in the upper half of its line beat", (mac_address >> 3) & 1 == 1)
    check("mac at mac_base + 8n", engine.read_mac(0x101)
          == engine.memory[mac_address & ~0xF] >> 64)

    _, _, poison = engine.read(address, 1, 9, 1)
    check("wrong layer poisons", poison == 1 and engine.errors[-1] == ref.CAUSE_COMPARE)

    engine.bump(1, 0)
    _, _, poison = engine.read(address, 1, 2, 1)
    check("bump poisons old data", poison == 1)
    engine.write(address, 1, 2, 1, data)
    _, _, poison = engine.read(address, 1, 2, 1)
    check("rewrite after bump", poison == 0)

    strobes = [0xFFFF] * 10 + [0x0FFF] + [0xFFFF] * 53
    other = ref.beats_of(ref.chunk_data("mix", 4))
    check("partial strobe", engine.write(address, 1, 2, 1, other, strobes) == ref.SLVERR
          and engine.errors[-1] == ref.CAUSE_STROBE)
    beats, _, poison = engine.read(address, 1, 2, 1)
    check("partial strobe data", beats == other[:10] + data[10:] and poison == 1)

    check("malformed", engine.read(address + 16, 1, 2, 1)[1] == ref.SLVERR
          and engine.errors[-1] == ref.CAUSE_MALFORMED)
    check("invalid tensor", engine.read(address, 2, 2, 1)[1] == ref.SLVERR
          and engine.errors[-1] == ref.CAUSE_TENSOR)
    check("outside tensor", engine.read(0x110 << 10, 1, 2, 16)[1] == ref.SLVERR
          and engine.errors[-1] == ref.CAUSE_ADDRESS)
    engine.tensor_set(2, 0x200, 16, 0, 1)
    check("invalid key slot", engine.read(0x200 << 10, 2, 0, 0)[1] == ref.SLVERR
          and engine.errors[-1] == ref.CAUSE_KEY_SLOT)
    check("bump of invalid tensor", not engine.bump(3, 0) and engine.errors[-1] == ref.CAUSE_BUMP)

    engine.key_load(0, 0x22)
    _, _, poison = engine.read(address, 1, 2, 1)
    check("key reload poisons", poison == 1)

    engine.core_reset()
    check("core reset clears tensors", engine.read(address, 1, 2, 1)[1] == ref.SLVERR)


# CASE FILES

def case_lines(name):
    with open(os.path.join(CASES, name)) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def tag_line_correct(fields):
    key, h, version, tensor, layer, index, mode, seed, pad, tag = fields
    key, h, version = int(key, 16), int(h, 16), int(version, 16)
    tensor, layer, index, seed = int(tensor, 16), int(layer, 16), int(index, 16), int(seed, 16)
    words = ref.chunk_data(mode, seed)
    return (ref.pad(key, version, tensor, layer, index) == int(pad, 16)
            and ref.tag(key, h, version, tensor, layer, index, words) == int(tag, 16))


def test_cases(tags_file):
    for i, (key, block, cipher) in enumerate(case_lines("sm4.txt")):
        check(f"sm4.txt line {i}", ref.sm4_encrypt(int(key, 16), int(block, 16)) == int(cipher, 16))
    for i, (a, b, product) in enumerate(case_lines("gf64.txt")):
        check(f"gf64.txt line {i}", gf_mul_serial(int(a, 16), int(b, 16)) == int(product, 16))
    tables = {}
    for i, (h, index, word) in enumerate(case_lines("powers.txt")):
        h = int(h, 16)
        if h not in tables:
            tables[h] = ref.key_power_words(h)
        check(f"powers.txt line {i}", tables[h][int(index)] == int(word, 16))
    with open(tags_file) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    check(f"{tags_file} not empty", len(lines) > 0)
    for i, fields in enumerate(lines):
        check(f"{os.path.basename(tags_file)} line {i}", tag_line_correct(fields))

    import gen_cases
    with open(os.path.join(CASES, "sequences.txt")) as handle:
        check("sequences.txt matches its generator", handle.read().splitlines() == gen_cases.sequence_lines())

    # one wrong bit in a tag must be caught
    fields = list(lines[0])
    fields[9] = f"{int(fields[9], 16) ^ 1:016x}"
    check("wrong tag rejected", not tag_line_correct(fields))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tags", default=os.path.join(CASES, "tags.txt"),
                        help="tag vectors to check")
    parser.add_argument("--quick", action="store_true", help="skip the million-fold SM4 vector")
    args = parser.parse_args()

    rng = random.Random(5)
    test_sm4()
    if not args.quick:
        test_sm4_million()
    test_gf(rng)
    test_layout(rng)
    test_tag(rng)
    test_engine()
    test_cases(args.tags)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

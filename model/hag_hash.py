# ============================================================================
# hag_hash.py : key hash, hash fields and their rank check
# ============================================================================

from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CRC32C_POLY = 0x82F63B78
CRC32_POLY  = 0xEDB88320
MASK32      = 0xFFFFFFFF
MASK64      = 0xFFFFFFFFFFFFFFFF

SEED        = (0xFFFFFFFF, 0x9E3779B9, 0x7F4A7C15, 0xF39CC060)
LEVELS      = len(SEED)
ROTATE_STEP = 13

BANK_BITS   = 2
BUCKET_BITS = 7
PART_BITS   = 4
FIELD_BITS  = BANK_BITS + BUCKET_BITS + PART_BITS
BLOOM_BITS  = 13


# ----------------------------------------------------------------------------
# Bytewise CRC
# ----------------------------------------------------------------------------

def _crc_table(poly):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (poly if crc & 1 else 0)
        table.append(crc)
    return tuple(table)


_TABLES = {CRC32C_POLY: _crc_table(CRC32C_POLY), CRC32_POLY: _crc_table(CRC32_POLY)}


def crc_register(poly, data, init):
    """Reflected CRC register after data, without the final XOR."""
    table = _TABLES[poly]
    crc = init
    for byte in data:
        crc = (crc >> 8) ^ table[(crc ^ byte) & 0xFF]
    return crc


def crc32c(data, init=0xFFFFFFFF):
    return crc_register(CRC32C_POLY, data, init) ^ MASK32


def crc32(data, init=0xFFFFFFFF):
    return crc_register(CRC32_POLY, data, init) ^ MASK32


def rotl64(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def rotl32(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def key_bytes(key):
    return key.to_bytes(8, "little")


# ----------------------------------------------------------------------------
# Hashes and fields
# ----------------------------------------------------------------------------

def rotated_key(key, level):
    return rotl64(key, ROTATE_STEP * level)


def hash1(key, level):
    return crc32c(key_bytes(rotated_key(key, level)), SEED[level])


def hash2(key, level):
    return crc32(key_bytes(rotated_key(key, level)))


@dataclass(frozen=True)
class Fields:
    bank: int
    bucket: int
    part: int
    bloom: int


def fields_from_hashes(h1, h2):
    return Fields(bank=h1 & 0x3,
                  bucket=(h1 >> 2) & 0x7F,
                  part=(h1 >> 9) & 0xF,
                  bloom=h2 & 0x3FFFFFF)


def fields(key, level):
    return fields_from_hashes(hash1(key, level), hash2(key, level))


# ----------------------------------------------------------------------------
# Bit-parallel form
# ----------------------------------------------------------------------------

def xor_masks(poly):
    """Per output bit, the mask of the 64 key bits that feed it."""
    columns = [crc_register(poly, key_bytes(1 << bit), 0) for bit in range(64)]
    masks = []
    for out_bit in range(32):
        mask = 0
        for bit, column in enumerate(columns):
            if (column >> out_bit) & 1:
                mask |= 1 << bit
        masks.append(mask)
    return masks


def crc_matrix(poly):
    """32x64 matrix over GF(2): row i is output bit i, column j key bit j."""
    matrix = np.zeros((32, 64), dtype=np.uint8)
    for row, mask in enumerate(xor_masks(poly)):
        for bit in range(64):
            matrix[row, bit] = (mask >> bit) & 1
    return matrix


def seed_terms():
    """Constant of h1 at each level, so h1 = M * rotl(key) XOR seed_terms()[L]."""
    return [crc_register(CRC32C_POLY, bytes(8), seed) ^ MASK32 for seed in SEED]


def hash2_term():
    return crc_register(CRC32_POLY, bytes(8), 0xFFFFFFFF) ^ MASK32


def parity64(value):
    return bin(value).count("1") & 1


def apply_masks(masks, data):
    out = 0
    for bit, mask in enumerate(masks):
        out |= parity64(mask & data) << bit
    return out


def hash1_parallel(key, level):
    return apply_masks(xor_masks(CRC32C_POLY), rotated_key(key, level)) ^ seed_terms()[level]


def hash2_parallel(key, level):
    return apply_masks(xor_masks(CRC32_POLY), rotated_key(key, level)) ^ hash2_term()


# ----------------------------------------------------------------------------
# Rank over GF(2)
# ----------------------------------------------------------------------------

def gf2_rank(rows):
    basis = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in basis:
                basis[top] = row
                break
            row ^= basis[top]
    return len(basis)


def _rotate_columns(masks, level):
    # A mask over rotated-key bits seen as a mask over the key bits.
    amount = ROTATE_STEP * level
    return [rotl64(mask, -amount) for mask in masks]


def field_rows(level, scheme="key"):
    """Linear part of the 13 bank, bucket and partition bits over the key.

    scheme "key" rotates the key before hashing, as built. Scheme "output"
    rotates the CRC-32C output instead, which is the rejected alternative.
    """
    return _hash_rows(CRC32C_POLY, level, scheme)[:FIELD_BITS]


def bloom_rows(level, scheme="key"):
    return _hash_rows(CRC32_POLY, level, scheme)[:2 * BLOOM_BITS]


def _hash_rows(poly, level, scheme):
    masks = xor_masks(poly)
    if scheme == "key":
        return _rotate_columns(masks, level)
    if scheme == "output":
        amount = ROTATE_STEP * level
        return [masks[(bit - amount) % 32] for bit in range(32)]
    raise ValueError(f"unknown scheme {scheme}")


@dataclass(frozen=True)
class RankRow:
    level: int
    free_bits: int
    field_rank: int
    bloom_rank: int

    @property
    def field_full(self):
        return self.field_rank == FIELD_BITS

    @property
    def bloom_full(self):
        return self.bloom_rank == min(2 * BLOOM_BITS, self.free_bits)


def field_ranks(scheme="key"):
    """Ranks at each level over the keys that shared every earlier level's fields.

    Those keys form an affine subspace whose direction is the null space of
    the stacked earlier field rows, so the rank of new rows on it is the rank
    gained by stacking them.
    """
    table = []
    earlier = []
    for level in range(LEVELS):
        base = gf2_rank(earlier)
        fields_now = field_rows(level, scheme)
        table.append(RankRow(level=level,
                             free_bits=64 - base,
                             field_rank=gf2_rank(earlier + fields_now) - base,
                             bloom_rank=gf2_rank(earlier + bloom_rows(level, scheme)) - base))
        earlier += fields_now
    return table


def format_rank_table(table, title):
    lines = [title,
             f"{'level':>5}  {'free key bits':>13}  {'field rank':>10}  {'bloom rank':>10}  result",
             "-" * 56]
    for row in table:
        result = "full" if row.field_full and row.bloom_full else "SHORT"
        lines.append(f"{row.level:>5}  {row.free_bits:>13}  {row.field_rank:>7} / {FIELD_BITS:<2}"
                     f"  {row.bloom_rank:>7} / {min(2 * BLOOM_BITS, row.free_bits):<2}  {result}")
    return "\n".join(lines)


def format_xor_network():
    terms = seed_terms()
    lines = ["h1 = M1 * rotl(key, 13 L) XOR T1[L],  h2 = M2 * rotl(key, 13 L) XOR T2", ""]
    lines.append(f"{'bit':>3}  {'M1 row (CRC-32C)':>18}  {'M2 row (CRC-32)':>18}")
    for bit, (mask1, mask2) in enumerate(zip(xor_masks(CRC32C_POLY), xor_masks(CRC32_POLY))):
        lines.append(f"{bit:>3}  {mask1:#018x}  {mask2:#018x}")
    lines.append("")
    for level, term in enumerate(terms):
        lines.append(f"T1[{level}] = {term:#010x}")
    lines.append(f"T2    = {hash2_term():#010x}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Keys that share fields
# ----------------------------------------------------------------------------

def null_space(rows, width=64):
    """Basis of the keys v with parity(row & v) = 0 for every row."""
    pivots = {}
    for row in rows:
        for column, pivot_row in pivots.items():
            if (row >> column) & 1:
                row ^= pivot_row
        if not row:
            continue
        column = row.bit_length() - 1
        for other, other_row in pivots.items():
            if (other_row >> column) & 1:
                pivots[other] = other_row ^ row
        pivots[column] = row

    basis = []
    for free in range(width):
        if free in pivots:
            continue
        vector = 1 << free
        for column, pivot_row in pivots.items():
            if (pivot_row >> free) & 1:
                vector |= 1 << column
        basis.append(vector)
    return basis


def same_field_keys(base, count, levels=(0,), rng=None):
    """Distinct keys with the bank, bucket and partition of base at each level."""
    rows = [row for level in levels for row in field_rows(level)]
    basis = null_space(rows)
    keys = [base]
    seen = {base}
    index = 1
    while len(keys) < count:
        if rng is None:
            combination = index
            index += 1
        else:
            combination = rng.getrandbits(len(basis))
        key = base
        for bit, vector in enumerate(basis):
            if (combination >> bit) & 1:
                key ^= vector
        if key not in seen:
            seen.add(key)
            keys.append(key)
    return keys

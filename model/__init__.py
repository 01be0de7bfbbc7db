# ============================================================================
# __init__.py : Huqin-HAG reference model
# ============================================================================

from .hag_hash import fields, field_ranks, hash1, hash2, seed_terms, xor_masks, crc_matrix
from .hag_model import Bank, BloomFilter, Engine, CheckError, check_pass, check_stream
from .hag_queue import accepted_rate, rate_table

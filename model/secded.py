from itertools import combinations

DATA_BITS = 32
CHECK_BITS = 7

# Hsiao (39,32): weight-3 columns in lexicographic order, less three that balance the rows to 13 or 14 ones
_DROPPED = {(0, 1, 2), (0, 3, 4), (1, 5, 6)}
COLUMNS = [sum(1 << bit for bit in combo) for combo in combinations(range(CHECK_BITS), 3)
           if combo not in _DROPPED]
assert len(COLUMNS) == DATA_BITS


def check_bits(data):
    code = 0
    for bit in range(DATA_BITS):
        if (data >> bit) & 1:
            code ^= COLUMNS[bit]
    return code


def encode(data):
    return (check_bits(data) << DATA_BITS) | data


def decode(word):
    """(data, corrected, uncorrectable) of a stored 39-bit word."""
    data = word & 0xFFFF_FFFF
    syndrome = check_bits(data) ^ (word >> DATA_BITS)
    if syndrome == 0:
        return data, False, False
    if bin(syndrome).count("1") == 1:
        return data, True, False
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), True, False
    return data, False, True
